#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

REGISTER = re.compile(r"\b(ff|ff_bank|statetable|memory)\s*\(")
LATCH = re.compile(r"\b(latch|latch_bank)\s*\(")
CLOCK_GATE = re.compile(r"\bclock_gating_integrated_cell\b")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", re.MULTILINE)
PIN = re.compile(r"\b(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;")
FUNCTION = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"\s*;")


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"    # or register, latch, clock gate
        self.outputs = {}      # pin -> function text, or None
        self.inputs = set()


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            sys.exit(f"port_registers: {path}: {error}")
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        if not starts:
            sys.exit(f"port_registers: {path}: no cells")
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            body = text[start:end]
            cell = Cell(name)
            if CLOCK_GATE.search(body):
                cell.kind = "clock gate"
            elif LATCH.search(body):
                cell.kind = "latch"
            elif REGISTER.search(body):
                cell.kind = "register"
            pins = list(PIN.finditer(body))
            for index, match in enumerate(pins):
                pin_end = pins[index + 1].start() if index + 1 < len(pins) else len(body)
                pin_text = body[match.end():pin_end]
                direction = DIRECTION.search(pin_text)
                if direction is None:
                    continue
                if direction.group(1) == "output":
                    function = FUNCTION.search(pin_text)
                    cell.outputs[match.group(2)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    cell.inputs.add(match.group(2))
            cells.setdefault(name, cell)
    return cells


# FUNCTIONS
class Expression:
    """A Liberty function as a tree of ('var', name), ('const', v), ('not', e), ('and'|'or'|'xor', a, b)."""

    TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\].]*)|([01])|(.))")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        for name, constant, symbol in self.TOKEN.findall(text.strip()):
            self.tokens.append(("name", name) if name else ("const", constant) if constant else ("sym", symbol))
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read function {text!r}")
        self.names = sorted(self.variables(self.tree))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def parse_or(self):
        tree = self.parse_xor()
        while self.peek() in (("sym", "+"), ("sym", "|")):
            self.position += 1
            tree = ("or", tree, self.parse_xor())
        return tree

    def parse_xor(self):
        tree = self.parse_and()
        while self.peek() == ("sym", "^"):
            self.position += 1
            tree = ("xor", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_unary()
        while True:
            kind, value = self.peek()
            if (kind, value) in (("sym", "*"), ("sym", "&")):
                self.position += 1
            elif not (kind in ("name", "const") or (kind, value) in (("sym", "("), ("sym", "!"))):
                return tree
            tree = ("and", tree, self.parse_unary())

    def parse_unary(self):
        kind, value = self.peek()
        if (kind, value) == ("sym", "!"):
            self.position += 1
            tree = ("not", self.parse_unary())
        elif (kind, value) == ("sym", "("):
            self.position += 1
            tree = self.parse_or()
            if self.peek() != ("sym", ")"):
                raise ValueError(f"unbalanced function {self.text!r}")
            self.position += 1
        elif kind == "name":
            self.position += 1
            tree = ("var", value)
        elif kind == "const":
            self.position += 1
            tree = ("const", int(value))
        else:
            raise ValueError(f"cannot read function {self.text!r}")
        while self.peek() == ("sym", "'"):
            self.position += 1
            tree = ("not", tree)
        return tree

    def variables(self, tree):
        if tree[0] == "var":
            return {tree[1]}
        if tree[0] == "const":
            return set()
        return set().union(*(self.variables(part) for part in tree[1:]))

    def value(self, values, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return 1 - self.value(values, tree[1])
        first, second = self.value(values, tree[1]), self.value(values, tree[2])
        if kind == "and":
            return first & second
        if kind == "or":
            return first | second
        return first ^ second


class Design:
    def __init__(self, design, cells, held):
        self.design = design
        self.cells = cells
        self.alias = {}
        for left, right in design.assigns:
            for target, source in zip(left, right):
                self.join(target, source)

        # DRIVERS
        self.driver = {}       # net -> (instance index, output pin)
        self.readers = {}      # net -> [instance index]
        self.unknown = set()
        for number, (cell_name, _, pins) in enumerate(design.instances):
            cell = cells.get(cell_name)
            if cell is None:
                if pins:
                    self.unknown.add(cell_name)
                continue
            for pin, bits in pins.items():
                for bit in bits:
                    net = self.net(bit)
                    if pin in cell.outputs:
                        if net in self.driver:
                            raise SystemExit(f"port_registers: net {net} has two drivers")
                        self.driver[net] = (number, pin)
                    else:
                        self.readers.setdefault(net, []).append(number)
        self.inputs = {}
        for port, direction in design.ports.items():
            if direction == "input":
                for bit in design.port_bits(port):
                    self.inputs[self.net(bit)] = bit

        self.expressions = {}
        self.constants = {}
        self.propagate(held)

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.alias[first] = second

    def expression(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.expressions:
            text = self.cells[cell_name].outputs[pin]
            self.expressions[key] = Expression(text) if text is not None else None
        return self.expressions[key]

    def pin_nets(self, number):
        return {pin: self.net(bits[0]) for pin, bits in self.design.instances[number][2].items() if len(bits) == 1}

    def constant(self, net):
        if net.startswith("const:"):
            return {"0": 0, "1": 1}.get(net[6:])
        return self.constants.get(net)

    # CONSTANTS
    # Held inputs and tied nets are carried forward through combinational
    # cells, so that logic which only matters in test drops out.
    def propagate(self, held):
        work = []
        for port, value in held.items():
            bits = self.design.port_bits(port) if port in self.design.ports else []
            if not bits:
                raise SystemExit(f"port_registers: no input port {port} to hold")
            for bit in bits:
                self.constants[self.net(bit)] = value
                work.append(self.net(bit))
        for number, (cell_name, _, pins) in enumerate(self.design.instances):
            if any(bit.startswith("const:") for bits in pins.values() for bit in bits) or (
                    cell_name in self.cells and not self.cells[cell_name].inputs):
                work.extend(self.settle(number))
        while work:
            net = work.pop()
            for number in self.readers.get(net, []):
                work.extend(self.settle(number))

    def settle(self, number):
        cell_name = self.design.instances[number][0]
        cell = self.cells.get(cell_name)
        if cell is None or cell.kind != "logic":
            return []
        nets = self.pin_nets(number)
        settled = []
        for pin in cell.outputs:
            out = nets.get(pin)
            if out is None or out in self.constants:
                continue
            function = self.expression(cell_name, pin)
            if function is None:
                continue
            if any(name not in nets for name in function.names):
                continue
            free = sorted({nets[name] for name in function.names if self.constant(nets[name]) is None})
            if len(free) > 12:
                continue
            seen = set()
            for pattern in range(1 << len(free)):
                values = self.assign(function, nets, free, pattern)
                seen.add(function.value(values))
                if len(seen) > 1:
                    break
            if len(seen) == 1:
                self.constants[out] = seen.pop()
                settled.append(out)
        return settled

    def assign(self, function, nets, free, pattern):
        """Pin values with the free nets set from the bits of pattern; pins on one net share its value."""
        values = {}
        for name in function.names:
            net = nets[name]
            constant = self.constant(net)
            values[name] = constant if constant is not None else (pattern >> free.index(net)) & 1
        return values

    def live_inputs(self, number, pin):
        """Input pins of a combinational cell that can change the output pin, with the constants in place."""
        cell_name = self.design.instances[number][0]
        function = self.expression(cell_name, pin)
        if function is None:
            return None
        nets = self.pin_nets(number)
        for name in function.names:
            if name not in nets:
                raise SystemExit(f"port_registers: {self.design.instances[number][1]} has no net on pin {name}")
        free = sorted({nets[name] for name in function.names if self.constant(nets[name]) is None})
        live = set()
        for place, net in enumerate(free):
            for pattern in range(1 << len(free)):
                if pattern >> place & 1:
                    continue
                low = function.value(self.assign(function, nets, free, pattern))
                if function.value(self.assign(function, nets, free, pattern | 1 << place)) != low:
                    live.add(net)
                    break
        return [(name, nets[name]) for name in function.names if nets[name] in live]


# FAN-IN
class Cone:
    def __init__(self):
        self.registers = {}    # instance name -> (cell, pin)
        self.problems = []     # (kind, what, path)
        self.depth = 0         # gates on the longest path to a register


def trace(design, port_bit):
    cone = Cone()
    depth = {}                 # net -> gates behind it, -1 while on the path
    parent = {}

    def path_to(net):
        steps = []
        while net in parent:
            net, step = parent[net]
            steps.append(step)
        return " <- ".join(reversed(steps))

    def visit(net):
        if net in depth:
            if depth[net] < 0:
                cone.problems.append(("loop", net, path_to(net)))
                return 0
            return depth[net]
        depth[net] = -1
        result = 0
        if design.constant(net) is not None:
            pass
        elif net in design.inputs:
            cone.problems.append(("input port", design.inputs[net], path_to(net)))
        elif net not in design.driver:
            what = net if not design.unknown else f"{net} (cells not in the libraries: {', '.join(sorted(design.unknown))})"
            cone.problems.append(("undriven", what, path_to(net)))
        else:
            number, pin = design.driver[net]
            cell_name, name, _ = design.design.instances[number]
            kind = design.cells[cell_name].kind
            if kind == "register":
                cone.registers[name] = (cell_name, pin)
            elif kind != "logic":
                cone.problems.append((kind, f"{name} ({cell_name}) pin {pin}", path_to(net)))
            else:
                live = design.live_inputs(number, pin)
                if live is None:
                    cone.problems.append(("no function", f"{name} ({cell_name}) pin {pin}", path_to(net)))
                else:
                    for input_pin, input_net in live:
                        parent[input_net] = (net, f"{name}.{input_pin}")
                        result = max(result, 1 + visit(input_net))
        depth[net] = result
        return result

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    cone.depth = visit(design.net(port_bit))
    return cone


def main():
    parser = argparse.ArgumentParser(description="Traces output ports back through combinational cells to registers.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=VALUE",
                        help="inputs held at a constant in functional use")
    args = parser.parse_args()

    held = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"port_registers: bad --hold {item}")
        held[port] = int(value)

    cells = read_liberty(args.liberty)
    design = Design(netlist.load(args.netlist), cells, held)
    print(f"netlist {args.netlist}, module {design.design.module}, {len(design.design.instances)} instances")
    print("held: " + (", ".join(f"{port}={value}" for port, value in held.items()) or "none"))

    failed = 0
    for port in args.ports:
        if design.design.ports.get(port) != "output":
            print(f"{port}: FAIL, not an output port")
            failed += 1
            continue
        port_failed = False
        for bit in design.design.port_bits(port):
            cone = trace(design, bit)
            verdict = "FAIL" if cone.problems or not cone.registers else "pass"
            print(f"{bit}: {verdict}, {len(cone.registers)} registers, {cone.depth} gates deep")
            for name, (cell_name, pin) in sorted(cone.registers.items()):
                print(f"  register {name} ({cell_name} {pin})")
            for kind, what, path in cone.problems:
                print(f"  {kind} {what}" + (f" via {path}" if path else ""))
            if not cone.registers and not cone.problems:
                print("  no register in the cone")
            port_failed |= verdict == "FAIL"
        failed += port_failed

    if failed:
        print(f"port-registers: FAIL, {failed} of {len(args.ports)} ports not driven from registers alone")
        sys.exit(1)
    print(f"port-registers: PASS, {len(args.ports)} ports driven from registers alone")


if __name__ == "__main__":
    main()
