#!/usr/bin/env python3
import argparse
import re
import sys

NET_LINE = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).* \(TC (\d+)\)\)\s*$")
INSTANCE_LINE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")
DURATION_LINE = re.compile(r"^\(DURATION (\d+)\)$")
TIMESCALE_LINE = re.compile(r"^\(TIMESCALE (\d+) ?(\w+)\)$")
HEADER_LINE = re.compile(r"^\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER) .*\)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SAIF_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$.\[\]]*$")


class ActivityError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_saif(path, scope):
    """Duration, timescale, nets of the scope and cell pins below it."""
    duration = None
    timescale = None
    groups = []
    prefix = scope.split("/")
    nets = {}
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            match = NET_LINE.match(line)
            if match and groups and groups[-1] == "(NET":
                path_now = [group for group in groups if not group.startswith("(")]
                if path_now[:len(prefix)] == prefix:
                    value = (int(match.group(3)), int(match.group(4)))
                    name = plain(match.group(1))
                    if len(path_now) == len(prefix):
                        nets[name] = value
                    elif len(path_now) == len(prefix) + 1:
                        pins[(path_now[-1], name)] = value
                continue
            match = INSTANCE_LINE.match(line)
            if match:
                groups.append(plain(match.group(1)))
                continue
            if stripped in ("(NET", "(SAIFILE"):
                groups.append(stripped)
                continue
            if stripped == ")" and groups:
                groups.pop()
                continue
            match = DURATION_LINE.match(stripped)
            if match:
                duration = int(match.group(1))
                continue
            match = TIMESCALE_LINE.match(stripped)
            if match:
                timescale = match.group(1) + " " + match.group(2)
                continue
            if stripped.startswith("//") or HEADER_LINE.match(stripped):
                continue
            raise ActivityError(f"{path}:{number}: unread line: {stripped[:80]}")
    if duration is None or timescale is None:
        raise ActivityError(f"{path}: no DURATION or TIMESCALE")
    if groups:
        raise ActivityError(f"{path}: the file ends inside a group")
    if not nets:
        raise ActivityError(f"{path}: nothing under scope {scope}")
    return duration, timescale, nets, pins


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def read_netlist(path, top):
    """Each (instance, pin) of the top module, with the net on it."""
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("//", "/*"))]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ActivityError(f"{path}: unexpected end of file")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise ActivityError(f"{path}: expected '{expected}', found '{token}' (token {position})")
        return token

    def skip_statement():
        while take() != ";":
            pass

    def net_reference():
        """A net name, a bit of a bus, or None for a constant."""
        token = take()
        if re.match(r"\d", token):
            return None
        name = token.lstrip("\\")
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            bit = take()
            if not bit.isdigit():
                raise ActivityError(f"{path}: unsupported bus select {name}[{bit}")
            take("]")
            name = f"{name}[{bit}]"
        return name

    while take() != "module" or tokens[position] != top:
        pass
    take()
    skip_statement()

    pins = {}
    aliases = {}
    while True:
        token = take()
        if token == "endmodule":
            return pins, aliases
        if token in ("input", "output", "inout", "wire"):
            skip_statement()
            continue
        if token == "assign":
            left = net_reference()
            take("=")
            right = net_reference()
            take(";")
            if left is None or right is None:
                raise ActivityError(f"{path}: assign of a constant is not supported")
            aliases[left] = right
            continue
        instance = take().lstrip("\\")
        take("(")
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            if tokens[position] == "{":
                take("{")
                bits = []
                while True:
                    bits.append(net_reference())
                    if take() == "}":
                        break
                for index, net in enumerate(bits):
                    if net is not None:
                        pins[(instance, f"{pin}[{len(bits) - 1 - index}]")] = net
            elif tokens[position] != ")":
                net = net_reference()
                if net is not None:
                    pins[(instance, pin)] = net
            take(")")
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")


def read_def_nets(path):
    """Signal nets of the DEF, each with its (instance, pin) list; PIN for a port."""
    nets = {}
    in_nets = False
    statement = None
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return nets
            if statement is None:
                if not line.lstrip().startswith("- "):
                    continue
                statement = ""
            statement += line
            if "+" in line or ";" in line:
                head = statement.split("+")[0].split(";")[0].strip()[2:]
                name, _, rest = head.partition(" ")
                use = re.search(r"\+\s*USE\s+(\w+)", statement)
                if not (use and use.group(1) in ("POWER", "GROUND")):
                    nets[plain(name)] = [(plain(instance), plain(pin))
                                         for instance, pin in CONNECTION.findall(rest)
                                         if instance != "*"]
                statement = None
    raise ActivityError(f"{path}: no NETS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("start")
    parser.add_argument("window")
    args = parser.parse_args()

    try:
        start, start_scale, start_nets, start_pins = read_saif(args.start, args.scope)
        end, end_scale, window_nets, window_pins = read_saif(args.window, args.scope)
        netlist_pins, aliases = read_netlist(args.netlist, args.top)
        layout_nets = read_def_nets(args.layout)
    except (OSError, ActivityError) as error:
        print(f"netbench_activity: {error}", file=sys.stderr)
        return 1

    # The start file is opened and closed at the window start, so its DURATION
    # is the start time and its TC is 1 for each bit at 1 then. The window
    # file runs on to the window end, with its times counted from zero and
    # one toggle too many for each of those bits.
    length = end - start
    if start_scale != end_scale or length <= 0:
        print("netbench_activity: the two SAIF files do not make a window", file=sys.stderr)
        return 1

    def windowed(value, high_at_start):
        t1, toggles = value
        return t1, toggles - high_at_start[1]

    # NET ACTIVITY
    # The simulator traces a net under the netlist's own scope or as a port
    # of a cell on it, not always both. Where it has both they must agree.
    nets_of_netlist = {}
    for (instance, pin), net in netlist_pins.items():
        while net in aliases:
            net = aliases[net]
        netlist_pins[(instance, pin)] = net
        nets_of_netlist.setdefault(net, []).append((instance, pin))
    for port in window_nets:
        nets_of_netlist.setdefault(port, [])

    activity = {}
    disagree = []
    for net, connections in nets_of_netlist.items():
        seen = []
        if net in window_nets:
            seen.append(windowed(window_nets[net], start_nets[net]))
        for key in connections:
            if key in window_pins:
                seen.append(windowed(window_pins[key], start_pins[key]))
        if seen:
            if any(value != seen[0] for value in seen):
                disagree.append(net)
            activity[net] = seen[0]

    # DEF nets are matched by the cell pins on them, since the two files may
    # name nets differently. Every pin of a DEF net must lie on one netlist net.
    unknown = []
    split = []
    pin_activity = {}
    for net, connections in layout_nets.items():
        if not connections:
            continue
        matched = set()
        for instance, pin in connections:
            if instance == "PIN":
                matched.add(pin)
            elif (instance, pin) in netlist_pins:
                matched.add(netlist_pins[(instance, pin)])
            else:
                matched.add(None)
        if len(matched) != 1 or None in matched:
            split.append(net)
            continue
        source = matched.pop()
        if source not in activity:
            unknown.append(net)
            continue
        pin_activity[net] = activity[source]

    for label, names in (("activities that disagree in the run", disagree),
                         ("pins on no net or on several nets of the netlist", split),
                         ("no activity in the run", unknown)):
        if names:
            print(f"netbench_activity: {len(names)} nets with {label}, for example:", file=sys.stderr)
            for name in names[:10]:
                print(f"  {name}", file=sys.stderr)
    if disagree or split or unknown:
        return 1

    # PIN ACTIVITY
    by_instance = {}
    ports = []
    for net, connections in layout_nets.items():
        if not connections:
            continue
        t1, toggles = pin_activity[net]
        if t1 > length or toggles < 0:
            print(f"netbench_activity: net {net} falls outside the window", file=sys.stderr)
            return 1
        for instance, pin in connections:
            if instance == "PIN":
                ports.append((pin, t1, toggles))
            else:
                by_instance.setdefault(instance, []).append((pin, t1, toggles))

    def escaped(name):
        return re.sub(r"([\[\]])", r"\\\1", name)

    pins = 0
    with open(args.output, "w") as out:
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n")
        out.write(f"(PROGRAM_NAME \"netbench_activity\")\n(DIVIDER / )\n(TIMESCALE {start_scale})\n")
        out.write(f"(DURATION {length})\n(INSTANCE {args.top}\n(NET\n")
        for pin, t1, toggles in ports:
            out.write(f"({escaped(pin)} (T0 {length - t1}) (T1 {t1}) (TC {toggles}))\n")
            pins += 1
        out.write(")\n")
        for instance in sorted(by_instance):
            if not SAIF_NAME.match(instance):
                print(f"netbench_activity: instance name {instance} cannot be written to SAIF", file=sys.stderr)
                return 1
            out.write(f"(INSTANCE {instance}\n(NET\n")
            for pin, t1, toggles in by_instance[instance]:
                out.write(f"({escaped(pin)} (T0 {length - t1}) (T1 {t1}) (TC {toggles}))\n")
                pins += 1
            out.write(")\n)\n")
        out.write(")\n)\n")

    print(f"netbench_activity: window {start} to {end} ({start_scale}), {len(layout_nets)} nets, {pins} pins")
    print(f"NETBENCH pins {pins}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
