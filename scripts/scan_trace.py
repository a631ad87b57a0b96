#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_FLOPS = "SDFH*"
BUFFERS = ("BUF*", "HB*")
INVERTERS = ("INV*", "CKINV*")
CLOCK_GATES = "ICG*"


def matches(cell, patterns):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)


class Connectivity:
    def __init__(self, design):
        self.design = design
        self.alias = {}
        for left, right in design.assigns:
            for target, source in zip(left, right):
                self.join(target, source)
        self.pins = {}       # net -> [(instance index, pin)]
        for number, (_, _, pins) in enumerate(design.instances):
            for pin, bits in pins.items():
                if len(bits) == 1:
                    self.pins.setdefault(self.net(bits[0]), []).append((number, pin))
        self.ports = {}      # net -> [port bit]
        for port in design.ports:
            for bit in design.port_bits(port):
                self.ports.setdefault(self.net(bit), []).append(bit)

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.alias[first] = second

    def pin_net(self, number, pin):
        bits = self.design.instances[number][2].get(pin, [])
        return self.net(bits[0]) if len(bits) == 1 else None

    def ends(self, net):
        """Scan inputs and scan outputs reached from net through buffers and inverters.

        Each end is ("si", instance) or ("port", name), with the inverters and
        buffers on the way to it.
        """
        found = []
        seen = set()
        queue = [(net, 0, 0)]
        while queue:
            net, inverters, buffers = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverters, buffers))
            for number, pin in self.pins.get(net, []):
                cell = self.design.instances[number][0]
                if pin == "SI" and fnmatch.fnmatchcase(cell, SCAN_FLOPS):
                    found.append(("si", number, inverters, buffers))
                elif pin == "A" and matches(cell, BUFFERS + INVERTERS):
                    output = self.pin_net(number, "Y")
                    if output is not None:
                        inverting = matches(cell, INVERTERS)
                        queue.append((output, inverters + inverting, buffers + (not inverting)))
        return found

    def clock_root(self, net, cache):
        """The input port behind a clock net, through buffers, inverters and clock gates."""
        path = []
        root = None
        while root is None:
            if net in cache:
                root = cache[net]
                break
            if net is None or net in path:
                root = "an open or looped clock net"
                break
            path.append(net)
            inputs = [port for port in self.ports.get(net, []) if self.design.ports.get(port.split("[")[0]) == "input"]
            if inputs:
                root = inputs[0]
                break
            driver = None
            for number, pin in self.pins.get(net, []):
                cell, name, _ = self.design.instances[number]
                if pin == "GCLK" and fnmatch.fnmatchcase(cell, CLOCK_GATES):
                    driver = ("step", self.pin_net(number, "CLK"))
                elif pin == "Y" and matches(cell, BUFFERS + INVERTERS):
                    driver = ("step", self.pin_net(number, "A"))
                elif pin in ("Y", "QN", "Q", "H", "L"):
                    driver = ("root", f"{cell} {name}")
                if driver is not None:
                    break
            if driver is None:
                root = "an undriven net"
            elif driver[0] == "root":
                root = driver[1]
            else:
                net = driver[1]
        for visited in path:
            cache[visited] = root
        return root


def main():
    parser = argparse.ArgumentParser(description="Traces every scan chain of a netlist from its scan_in to its scan_out.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True,
                        help="clock and chain count pairs in scan_in order, as in flow/settings.tcl: 'clk 7 pclk 1'")
    parser.add_argument("--args", required=True, help="plusargs for the shift testbench")
    parser.add_argument("--order", help="chain, position and instance of every chained flop")
    args = parser.parse_args()

    words = args.chains.split()
    clocks = []
    for clock, count in zip(words[0::2], words[1::2]):
        clocks += [clock] * int(count)
    if not clocks or len(words) % 2:
        sys.exit(f"scan_trace: cannot read --chains '{args.chains}'")

    design = netlist.load(args.netlist)
    wires = Connectivity(design)
    errors = []
    chained = {}
    order = []
    cache = {}
    rows = []

    # CHAINS
    for chain, clock in enumerate(clocks):
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        missing = [port for port in (scan_in, scan_out) if port not in design.port_bits(port.split("[")[0])]
        if missing:
            errors.append(f"chain {chain}: no port {' or '.join(missing)}")
            continue
        flops = 0
        inversions = 0
        inverters = buffers = 0
        roots = {}
        net = wires.net(scan_in)
        previous = scan_in
        complete = False
        while True:
            found = wires.ends(net)
            if len(found) != 1:
                names = [design.instances[end][1] if kind == "si" else end for kind, end, _, _ in found]
                errors.append(f"chain {chain}: {previous} reaches {len(found)} scan inputs or outputs"
                              + (f" ({', '.join(names[:4])})" if names else ""))
                break
            kind, end, link_inverters, link_buffers = found[0]
            inverters += link_inverters
            buffers += link_buffers
            inversions += link_inverters
            if kind == "port":
                if end != scan_out:
                    errors.append(f"chain {chain}: ends at {end}, not {scan_out}")
                else:
                    complete = True
                break
            name = design.instances[end][1]
            if end in chained:
                errors.append(f"chain {chain}: {name} is already on chain {chained[end]} (a loop or a fork)")
                break
            chained[end] = chain
            flops += 1
            order.append(f"{chain} {flops} {name}")
            inversions += 1
            root = wires.clock_root(wires.pin_net(end, "CLK"), cache)
            roots.setdefault(root, name)
            net = wires.pin_net(end, "QN")
            previous = name
            if net is None:
                errors.append(f"chain {chain}: {name} has no QN net")
                break
        for root, first in roots.items():
            if root != clock:
                errors.append(f"chain {chain}: {first} and others clocked from {root}, not {clock}")
        status = "complete" if complete else "broken"
        rows.append((chain, clock, flops, inverters, buffers, inversions % 2, status))

    # FLOPS OFF THE CHAINS
    scan_flops = [number for number, (cell, _, _) in enumerate(design.instances)
                  if fnmatch.fnmatchcase(cell, SCAN_FLOPS)]
    unchained = [design.instances[number][1] for number in scan_flops if number not in chained]
    if unchained:
        errors.append(f"{len(unchained)} scan flops on no chain, such as {', '.join(unchained[:4])}")

    # REPORT
    print(f"scan_trace: {args.netlist}")
    print(f"{'chain':>5} {'clock':>6} {'flops':>6} {'inverters':>9} {'buffers':>7} {'inverting':>9}  status")
    for chain, clock, flops, inverters, buffers, inverting, status in rows:
        print(f"{chain:>5} {clock:>6} {flops:>6} {inverters:>9} {buffers:>7} {inverting:>9}  {status}")
    print(f"scan flops {len(scan_flops)}, on chains {len(chained)}")
    for error in errors[:20]:
        print(f"ERROR: {error}")
    if len(errors) > 20:
        print(f"ERROR: and {len(errors) - 20} more")

    with open(args.args, "w") as handle:
        words = [f"+chains={len(clocks)}"]
        for chain, clock, flops, _, _, inverting, status in rows:
            if status == "complete":
                words += [f"+length{chain}={flops}", f"+invert{chain}={inverting}", f"+clock{chain}={clock}"]
        handle.write(" ".join(words) + "\n")

    if args.order:
        with open(args.order, "w") as handle:
            handle.write("\n".join(order) + "\n")

    if errors:
        print(f"SCAN TRACE FAIL: {len(errors)} errors")
        sys.exit(1)
    print("SCAN TRACE PASS")


if __name__ == "__main__":
    main()
