"""Read-back checks of the hand-off views, and the excerpts of their headers."""

import argparse
import bisect
import glob
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]


def verdict(name, faults, summary):
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  ... and {len(faults) - 20} more")
    print(f"{'FAIL' if faults else 'PASS'} {name}: {summary}")
    return 1 if faults else 0


# LIBERTY

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    @property
    def name(self):
        return self.args[0] if self.args else ""


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def read_liberty(path):
    return parse_liberty(open(path).read(), path)


def parse_liberty(text, path):
    text = text.replace("\\\n", " ")
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*")]
    position = 0

    def statements(group):
        nonlocal position
        while position < len(tokens):
            word = tokens[position]
            if word == "}":
                position += 1
                return
            following = tokens[position + 1]
            if following == ":":
                value = []
                position += 2
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                group.attrs[word] = unquote(" ".join(value))
            elif following == "(":
                position += 2
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(word, args)
                    statements(child)
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.complex[word].append(args)
            else:
                raise ValueError(f"{path}: cannot read the Liberty near '{word} {following}'")

    top = Group("file", [])
    statements(top)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} libraries")
    return libraries[0]


def liberty_pins(cell):
    """{name: pin group} for every bit, bus members included."""
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            if "direction" not in pin.attrs and "direction" in bus.attrs:
                pin.attrs["direction"] = bus.attrs["direction"]
            pins[pin.name] = pin
    return pins


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


class Table:
    def __init__(self, library, group):
        template = None
        for candidate in library.children("lu_table_template"):
            if candidate.name == group.name:
                template = candidate
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            variable = template.attrs.get(f"variable_{axis}") if template else None
            if variable is None:
                break
            own = group.complex.get(f"index_{axis}") or template.complex.get(f"index_{axis}")
            self.variables.append(variable)
            self.indices.append(numbers(own[0][0]))
        rows = [numbers(row) for row in group.complex["values"][0]]
        self.values = rows if len(self.variables) == 2 else [[value for row in rows for value in row]]

    def lookup(self, **given):
        if not self.variables:
            return self.values[0][0]
        points = [given[variable] for variable in self.variables]
        if len(points) == 1:
            return interpolate(self.indices[0], self.values[0], points[0])
        column = [interpolate(self.indices[1], row, points[1]) for row in self.values]
        return interpolate(self.indices[0], column, points[0])


def interpolate(index, values, point):
    """Linear within the axis and beyond its ends, as timers extrapolate."""
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, point), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def timing_groups(pin):
    return pin.children("timing")


# LEF AND DEF

def read_lef_macro(path):
    macro = {"pins": {}, "obs": set()}
    pin = None
    layer = None
    section = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        head = words[0]
        if head == "MACRO":
            macro["name"] = words[1]
        elif head == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif head == "PIN":
            pin = {"name": words[1], "shapes": [], "direction": None, "use": None}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif head == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif head == "USE" and section == "pin":
            pin["use"] = words[1]
        elif head == "OBS":
            section = "obs"
        elif head == "LAYER":
            layer = words[1]
            if section == "obs":
                macro["obs"].add(layer)
        elif head == "RECT" and section == "pin":
            pin["shapes"].append((layer, *(round(float(value), 3) for value in words[1:5])))
        elif head == "END" and len(words) > 1 and pin and words[1] == pin["name"]:
            section = None
    return macro


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    """Die box and {pin: {direction, use, shapes}} in microns, from the PINS section."""
    units = 1000
    die = None
    pins = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(word) for word in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in values[:4])
            elif line.startswith("PINS"):
                break
        text = []
        for line in handle:
            if line.startswith("END PINS"):
                break
            text.append(line)
    for entry in " ".join(text).split(" - ")[1:]:
        words = entry.replace("(", " ").replace(")", " ").split()
        name = words[0]
        pin = {"direction": None, "use": None, "shapes": []}
        pending = []
        position = 1
        while position < len(words):
            word = words[position]
            if word == "DIRECTION":
                pin["direction"] = words[position + 1]
            elif word == "USE":
                pin["use"] = words[position + 1]
            elif word == "LAYER":
                layer = words[position + 1]
                offset = position + 2
                if words[offset] == "MASK":
                    offset += 2
                x0, y0, x1, y1 = (int(value) for value in words[offset:offset + 4])
                pending.append((layer, x0, y0, x1, y1))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[position + 1]), int(words[position + 2])
                turn = ORIENTATIONS[words[position + 3].rstrip(";")]
                for layer, x0, y0, x1, y1 in pending:
                    ax, ay = turn(x0, y0)
                    bx, by = turn(x1, y1)
                    box = (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)
                    pin["shapes"].append((layer, *(round(value / units, 3) for value in box)))
                pending = []
            position += 1
        pins[name] = pin
    return die, pins


def edge(shapes, width, height):
    sides = set()
    for _, x0, y0, x1, y1 in shapes:
        if x0 <= 0:
            sides.add("left")
        if x1 >= width:
            sides.add("right")
        if y0 <= 0:
            sides.add("bottom")
        if y1 >= height:
            sides.add("top")
    return "+".join(sorted(sides)) or "inside"


def check_lef(args):
    macro = read_lef_macro(args.lef)
    die, def_pins = read_def_pins(args.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    faults = []
    if macro.get("size") != (round(width, 3), round(height, 3)):
        faults.append(f"SIZE {macro.get('size')} is not the DEF's die {width} x {height}")
    if macro["obs"] != set(SIGNAL_LAYERS):
        faults.append(f"obstructions on {' '.join(sorted(macro['obs']))}, not on exactly {' '.join(SIGNAL_LAYERS)}")
    missing = sorted(set(def_pins) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(def_pins))
    for name in missing:
        faults.append(f"{name}: in the DEF, not in the LEF")
    for name in extra:
        faults.append(f"{name}: in the LEF, not in the DEF")
    sides = Counter()
    layers = Counter()
    for name in sorted(set(def_pins) & set(macro["pins"])):
        ours, theirs = macro["pins"][name], def_pins[name]
        if ours["direction"] != theirs["direction"]:
            faults.append(f"{name}: direction {ours['direction']} in the LEF, {theirs['direction']} in the DEF")
        if theirs["use"] in ("POWER", "GROUND"):
            lef_layers = {shape[0] for shape in ours["shapes"]}
            if lef_layers != set(SUPPLY_LAYERS):
                faults.append(f"{name}: supply pin on {' '.join(sorted(lef_layers))}, not on M8 and M9")
            lost = set(theirs["shapes"]) - set(ours["shapes"])
            if lost:
                faults.append(f"{name}: {len(lost)} of the DEF's {len(theirs['shapes'])} shapes not in the LEF")
            continue
        lef_edge = edge(ours["shapes"], width, height)
        def_edge = edge(theirs["shapes"], width, height)
        lef_layers = " ".join(sorted({shape[0] for shape in ours["shapes"]}))
        def_layers = " ".join(sorted({shape[0] for shape in theirs["shapes"]}))
        if lef_edge != def_edge or lef_edge == "inside":
            faults.append(f"{name}: edge {lef_edge} in the LEF, {def_edge} in the DEF")
        if lef_layers != def_layers:
            faults.append(f"{name}: layer {lef_layers} in the LEF, {def_layers} in the DEF")
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            faults.append(f"{name}: shape {ours['shapes']} in the LEF, {theirs['shapes']} in the DEF")
        sides[def_edge] += 1
        layers[def_layers] += 1
    supply = {name: Counter(shape[0] for shape in pin["shapes"])
              for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    print(f"LEF {args.lef} against DEF {args.def_file}")
    print(f"outline {width:g} x {height:g} um, obstructions on {' '.join(sorted(macro['obs']))}")
    print("signal pins by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))
    print("signal pins by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    for name, counts in sorted(supply.items()):
        print(f"supply pin {name}: " + ", ".join(f"{layer} {count} shapes" for layer, count in sorted(counts.items())))
    return verdict("lef", faults, f"{len(def_pins)} pins of the DEF compared by name, edge, layer and shape")


# NETLIST PORTS AGAINST THE LIBERTY

def netlist_ports(path, top):
    """{bit: direction} of the top module, and the port bits that any instance connects."""
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise SystemExit(f"views_check: no module {top} in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        direction, msb, lsb, names = match.groups()
        for name in (word.strip() for word in names.split(",")):
            if msb is None:
                ports[name] = direction
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    connected = set()
    for match in re.finditer(r"\.[\w$]+\(([^()]*)\)", body):
        connected.update(re.findall(r"(?<![\\\w.$])([A-Za-z_]\w*(?:\[\d+\])?)", match.group(1)))
    for match in re.finditer(r"^\s*assign\s+([^;]+);", body, re.M):
        connected.update(re.findall(r"[A-Za-z_]\w*(?:\[\d+\])?", match.group(1)))
    return ports, connected


def case_analysis(path):
    held = {}
    for line in open(path):
        match = re.match(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]}]+)\}?\]", line)
        if match:
            for port in match.group(2).split():
                held[port] = match.group(1)
    return held


def check_ports(args):
    ports, connected = netlist_ports(args.netlist, args.top)
    held = case_analysis(args.sdc)
    faults = []
    arcs_by_corner = {}
    unarced = {}
    for path in args.liberty:
        library = read_liberty(path)
        cells = [cell for cell in library.children("cell") if cell.name == args.top]
        if not cells:
            faults.append(f"{path}: no cell {args.top}")
            continue
        pins = liberty_pins(cells[0])
        for name in sorted(set(ports) - set(pins)):
            faults.append(f"{os.path.basename(path)}: port {name} of the netlist is missing")
        for name in sorted(set(pins) - set(ports)):
            faults.append(f"{os.path.basename(path)}: pin {name} is not a port of the netlist")
        arcs = set()
        for name in sorted(set(ports) & set(pins)):
            pin = pins[name]
            if pin.attrs.get("direction") != ports[name]:
                faults.append(f"{os.path.basename(path)}: {name} is {pin.attrs.get('direction')}, "
                              f"{ports[name]} in the netlist")
            groups = timing_groups(pin)
            for group in groups:
                arcs.add((name, group.attrs.get("related_pin"), group.attrs.get("timing_type", "combinational")))
            if groups:
                continue
            if pin.attrs.get("clock") == "true":
                reason = "clock port"
            elif name in held:
                reason = f"held at {held[name]} by case analysis in func"
            elif name not in connected:
                reason = "connected to nothing in the netlist"
            else:
                reason = None
                faults.append(f"{os.path.basename(path)}: {name} has no timing arc or check")
            unarced.setdefault(name, reason)
        arcs_by_corner[os.path.basename(path)] = arcs
    names = list(arcs_by_corner)
    for other in names[1:]:
        differ = arcs_by_corner[names[0]] ^ arcs_by_corner[other]
        if differ:
            faults.append(f"{names[0]} and {other} differ in {len(differ)} arcs, e.g. {sorted(differ)[0]}")
    directions = Counter(ports.values())
    print(f"netlist {args.netlist}: {len(ports)} port bits (" +
          ", ".join(f"{count} {kind}" for kind, count in sorted(directions.items())) + ")")
    for name in names:
        print(f"{name}: {len(arcs_by_corner[name])} arcs and checks")
    clocks = sorted(name for name, pin in liberty_pins(cells[0]).items() if pin.attrs.get("clock") == "true")
    if clocks:
        print(f"clock ports: {' '.join(clocks)} (pulse width, period and clock tree latency only, as clocks need no arc)")
    print("ports without arcs or checks:")
    for reason in sorted({reason for reason in unarced.values() if reason}):
        members = sorted(name for name, why in unarced.items() if why == reason)
        print(f"  {reason}: {' '.join(members)}")
    return verdict("ports", faults, f"{len(ports)} ports in {len(names)} Liberty models")


# TIMING REPORTS AGAINST THE LIBERTY

def read_path(path):
    """The lines of the first path of a report: {description: (numbers, edge)}, in order."""
    rows = []
    for line in open(path):
        words = line.split()
        values = []
        while words and re.fullmatch(r"-?\d+(\.\d+)?", words[0]):
            values.append(float(words.pop(0)))
        mark = words.pop(0) if words and words[0] in ("^", "v") else None
        if values:
            rows.append((" ".join(words), values, mark))
        if line.strip().endswith("slack (MET)") or line.strip().endswith("slack (VIOLATED)"):
            break
    if not rows:
        raise SystemExit(f"views_check: no path in {path}")
    return rows


def path_figures(rows, port, clock_port):
    """Port time, slew and edge, the clock port's time and slew at launch and
    capture, the arrival and the required time."""
    figures = {"clock": []}
    arrived = False
    for description, values, mark in rows:
        if description == f"{port} (in)" or description == f"{port} (out)":
            figures["port"] = (values[-1], values[0], mark)
        elif description == f"{clock_port} (in)":
            figures["clock"].append((values[-1], values[0]))
        elif description == "data arrival time" and not arrived:
            figures["arrival"] = values[-1]
            arrived = True
        elif description == "data required time" and "required" not in figures:
            figures["required"] = values[-1]
    return figures


def clock_of(report):
    text = open(report).read()
    match = re.search(r"clocked by (\S+)\)", text)
    return match.group(1) if match else None


def set_load(sdc, port):
    for line in open(sdc):
        match = re.match(r"set_load\s+-pin_load\s+(\S+)\s+\[get_ports\s+\{?" + re.escape(port) + r"\}?\]", line)
        if match:
            return float(match.group(1))
    return 0.0


def sdc_margins(path, clock):
    """The derates and the clock's uncertainty that a top applies to the
    block's arcs when it times them with this SDC."""
    plain, _ = normal_commands(sdc_commands(path))
    margins = {"cell_delay -late": 1.0, "cell_delay -early": 1.0, "cell_check -late": 1.0,
               "cell_check -early": 1.0, "setup": 0.0, "hold": 0.0}
    for command in plain:
        match = re.fullmatch(r"set_timing_derate -(cell_delay|cell_check) (-late|-early) (\S+)", command)
        if match:
            margins[f"{match[1]} {match[2]}"] = float(match[3])
        match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) (\S+) \{?" + re.escape(clock) + r"\}?", command)
        if match:
            margins[match[1]] = float(match[2])
    return margins


def check_timing(args):
    """Each Liberty figure is looked up at the slews and load of the timer's
    path, and given the SDC's derates and uncertainty, which the model leaves
    to the top."""
    faults = []
    rows_out = []
    sdc = f"{args.views}/{args.top}.func.sdc"
    for corner in args.corners:
        library = read_liberty(f"{args.views}/{args.top}.{corner}.lib")
        cell = [cell for cell in library.children("cell") if cell.name == args.top][0]
        pins = liberty_pins(cell)
        for kind in ("input", "output"):
            for side in ("max", "min"):
                report = f"{args.work}/time.func.{corner}.{kind}_{side}.rpt"
                text = open(report).read()
                start = re.search(r"Startpoint: (\S+)", text)
                end = re.search(r"Endpoint: (\S+)", text)
                if not start or not end:
                    faults.append(f"{corner}: no {side} path in {report}")
                    continue
                port = start.group(1) if kind == "input" else end.group(1)
                clock = clock_of(report)
                figures = path_figures(read_path(report), port, clock)
                if not figures["clock"] or "port" not in figures or "arrival" not in figures:
                    faults.append(f"{corner}: {report} holds no clocked path of {port}")
                    continue
                port_time, port_slew, mark = figures["port"]
                edge_name = "rise" if mark == "^" else "fall"
                pin = pins.get(port)
                if pin is None:
                    faults.append(f"{corner}: {port} not in the Liberty")
                    continue
                margins = sdc_margins(sdc, clock)
                if kind == "input":
                    capture_time, capture_slew = figures["clock"][-1]
                    inside = figures["arrival"] - port_time
                    window = figures["required"] - capture_time
                    if side == "max":
                        figure, timing_type, timer = "setup", "setup_rising", inside - window
                        scale, added = margins["cell_check -late"], margins["setup"]
                    else:
                        figure, timing_type, timer = "hold", "hold_rising", window - inside
                        scale, added = margins["cell_check -early"], margins["hold"]
                    groups = [group for group in timing_groups(pin) if group.attrs.get("timing_type") == timing_type
                              and group.attrs.get("related_pin") == clock]
                    table_name = f"{edge_name}_constraint"
                    given = {"related_pin_transition": capture_slew, "constrained_pin_transition": port_slew}
                    label = f"{port} {figure} to {clock} ({edge_name})"
                    where = f"clock slew {capture_slew:.1f}, data slew {port_slew:.1f}"
                else:
                    launch_time, launch_slew = figures["clock"][0]
                    timer = figures["arrival"] - launch_time
                    early = side == "min"
                    figure = "clock-to-output " + side
                    scale, added = margins["cell_delay -early" if early else "cell_delay -late"], 0.0
                    groups = [group for group in timing_groups(pin) if group.attrs.get("timing_type") == "rising_edge"
                              and group.attrs.get("related_pin") == clock and ("sdf_cond" in group.attrs) == early]
                    table_name = f"cell_{edge_name}"
                    # The top counts the model pin's own capacitance into the load.
                    load = set_load(sdc, port) + float(pin.attrs.get("capacitance", 0))
                    given = {"input_net_transition": launch_slew, "total_output_net_capacitance": load}
                    label = f"{port} {figure} from {clock} ({edge_name})"
                    where = f"clock slew {launch_slew:.1f}, load {load:.1f} fF"
                tables = [group.children(table_name)[0] for group in groups if group.children(table_name)]
                if not tables:
                    faults.append(f"{corner}: {label}: no {table_name} table in the Liberty")
                    continue
                values = [Table(library, table).lookup(**given) for table in tables]
                raw = min(values) if kind == "output" and early else max(values)
                model = raw * scale + added
                difference = model - timer
                rows_out.append((corner, label, timer, raw, model, difference, where))
                if abs(difference) > args.tolerance_ps:
                    faults.append(f"{corner}: {label}: Liberty {model:.1f} ps, timer {timer:.1f} ps, "
                                  f"{difference:+.1f} ps beyond the {args.tolerance_ps:g} ps bound")
    print(f"Liberty models against the timer on the netlist, SPEF and func SDC, bound {args.tolerance_ps:g} ps")
    print(f"{'corner':6}  {'figure':44}  {'timer':>7}  {'table':>7}  {'as timed':>8}  {'diff':>6}  at")
    for corner, label, timer, raw, model, difference, where in rows_out:
        print(f"{corner:6}  {label:44}  {timer:7.1f}  {raw:7.1f}  {model:8.1f}  {difference:+6.1f}  {where}")
    print("table: the model's value at the timer's slews and load; as timed: with the SDC's cell derates, and for")
    print("setup and hold the clock uncertainty, which the models leave out and the top applies (ps).")
    print("Note: shift is not in these models. The scan ports are timed in shift mode at 5 ns, and integration")
    print(f"times shift from {args.top}.shift.sdc on the netlist and SPEF, not from the Liberty.")
    return verdict("timing", faults, f"{len(rows_out)} port figures at {' '.join(args.corners)} within "
                   f"{args.tolerance_ps:g} ps")


# SDC READ-BACK

def sdc_commands(path):
    """The commands of an SDC file, one a line, comments left out."""
    commands = []
    current = ""
    for line in open(path):
        stripped = line.strip()
        if not current and (not stripped or stripped.startswith("#")):
            continue
        current += " " + stripped.rstrip("\\").strip()
        if not stripped.endswith("\\"):
            commands.append(" ".join(current.split()))
            current = ""
    return commands


def normal_commands(commands):
    """Commands as the timer writes them back: a derate without a kind of
    delay stands for cell and net delays. Derates on library cells are set
    apart, since the timer applies them but does not write them back."""
    plain = []
    library_derates = []
    for command in commands:
        match = re.fullmatch(r"set_timing_derate (-early|-late) (\S+)", command)
        if match:
            plain += [f"set_timing_derate -cell_delay {match[1]} {match[2]}",
                      f"set_timing_derate -net_delay {match[1]} {match[2]}"]
        elif command.startswith("set_timing_derate") and "get_lib_cells" in command:
            library_derates.append(command)
        else:
            plain.append(command)
    return plain, library_derates


def read_figures(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if words[0] == "port":
            figures[("port", words[1], "max")] = words[2]
            figures[("port", words[1], "min")] = words[3]
        else:
            figures[tuple(words[:-1])] = words[-1]
    return figures


def differs(first, second, bound=0.01):
    try:
        return abs(float(first) - float(second)) > bound
    except ValueError:
        return first != second


def check_sdc(args):
    faults = []
    print(f"{'mode':6}  {'commands':>8}  {'faults':>6}  {'rewritten':>9}  {'figures':>8}  "
          f"{'setup SS':>9}  {'hold SS':>8}  {'setup FF':>9}  {'hold FF':>8}")
    for mode in args.modes:
        view = f"{args.views}/{args.top}.{mode}.sdc"
        commands = sdc_commands(view)
        for command in commands:
            if re.match(r"(source|read_sdc|at_mean_arrival|mean_clock_arrival)\b", command) or "$" in command.split("{")[0]:
                faults.append(f"{mode}: not self-contained: {command[:80]}")
        read_faults = []
        for time_log in sorted(glob.glob(f"{args.work}/time.{mode}.*.txt")):
            corner = time_log.split(".")[-2]
            read_faults += [f"{mode} {corner}: {line.strip()}" for line in open(time_log) if line.startswith("fault ")]
        faults += read_faults
        plain, library_derates = normal_commands(commands)
        rewritten, _ = normal_commands(sdc_commands(f"{args.work}/time.{mode}.SS.sdc"))
        lost = Counter(plain) - Counter(rewritten)
        gained = Counter(rewritten) - Counter(plain)
        for command in list(lost)[:5]:
            faults.append(f"{mode}: the timer did not keep: {command[:100]}")
        for command in list(gained)[:5]:
            faults.append(f"{mode}: the timer added: {command[:100]}")
        source = read_figures(f"{args.work}/figures.{mode}.source.txt")
        written = read_figures(f"{args.work}/figures.{mode}.view.txt")
        changed = [key for key in source if key not in written or differs(source[key], written[key])]
        changed += [key for key in written if key not in source]
        for key in changed[:5]:
            faults.append(f"{mode}: {' '.join(key)}: {source.get(key)} from the source, {written.get(key)} from the view")
        print(f"{mode:6}  {len(commands):8d}  {len(read_faults):6d}  "
              f"{'same' if not lost and not gained else 'differ':>9}  {'same' if not changed else len(changed):>8}  "
              f"{float(written[('slow', 'max', 'worst')]):9.2f}  {float(written[('slow', 'min', 'worst')]):8.2f}  "
              f"{float(written[('fast', 'max', 'worst')]):9.2f}  {float(written[('fast', 'min', 'worst')]):8.2f}")
    print("commands: of the written SDC; faults: messages and empty queries while the timer read it with the netlist")
    print("(at SS, and at FF for func);")
    print("rewritten: the timer's own write_sdc of it; figures: worst slacks and every port's slack, written SDC")
    print("against the source, in the layout tool with both corners (ps, bound 0.01). The derates on the SRAM's")
    print("library cell are applied by the timer but not written back by it, so only the figures cover them.")
    return verdict("sdc", faults, f"{len(args.modes)} modes read back")


# GDS

def check_gds(args):
    import klayout.db as db
    die, _ = read_def_pins(args.def_file)
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    faults = []
    if tops != [args.top]:
        faults.append(f"top cells {tops}, not [{args.top}]")
    box = layout.top_cells()[0].dbbox() if tops else None
    if box is not None:
        outside = (box.left < die[0] - 0.001 or box.bottom < die[1] - 0.001 or
                   box.right > die[2] + 0.001 or box.top > die[3] + 0.001)
        if outside:
            faults.append(f"layout box {box} reaches beyond the die {die}")
    print(f"GDS {args.gds}: top cell {' '.join(tops)}, {layout.cells()} cells, box {box}, database unit {layout.dbu} um")
    print(f"DEF die {die[2] - die[0]:g} x {die[3] - die[1]:g} um")
    return verdict("gds", faults, "one top cell, within the die")


# HEADERS

def head(path, count, skip=("generated-by",)):
    lines = []
    with open(path, errors="replace") as handle:
        for line in handle:
            if any(word in line for word in skip):
                continue
            lines.append(line.rstrip("\n")[:160])
            if len(lines) >= count:
                break
    return lines


def write_excerpt(folder, name, lines):
    with open(f"{folder}/{name}", "w") as handle:
        handle.write("\n".join(lines) + "\n")


def headers(args):
    base = f"{args.views}/{args.top}"
    folder = args.excerpts
    summary = []
    for path in sorted(glob.glob(f"{base}.*")):
        summary.append(f"{os.path.basename(path):28}  {os.path.getsize(path) / 1e6:9.1f} MB")

    digest = hashlib.sha256()
    with open(f"{base}.gds", "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    write_excerpt(folder, "gds.txt", [f"{args.top}.gds: the merged layout of the run, copied unchanged",
                                      f"sha256 {digest.hexdigest()}"])

    lef = head(f"{base}.lef", 20)
    macro = read_lef_macro(f"{base}.lef")
    layers = Counter(shape[0] for pin in macro["pins"].values() for shape in pin["shapes"]
                     if pin["use"] not in ("POWER", "GROUND"))
    lef.append("...")
    lef.append(f"{len(macro['pins'])} pins; signal pin shapes by layer: " +
               ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    lef.append(f"obstructions: {' '.join(sorted(macro['obs']))}")
    write_excerpt(folder, "lef.txt", lef)

    for corner in ("SS", "FF"):
        lines = head(f"{base}.{corner}.lib", 32)
        library = read_liberty(f"{base}.{corner}.lib")
        cell = [cell for cell in library.children("cell") if cell.name == args.top][0]
        pins = liberty_pins(cell)
        arcs = sum(len(timing_groups(pin)) for pin in pins.values())
        lines += ["...", f"cell {cell.name}: area {cell.attrs.get('area')}, {len(pins)} pins, {arcs} timing groups",
                  f"Written from the routed design with its {corner} SPEF, mode func, in a session with only {corner}",
                  "loaded, from the func SDC without its set_driving_cell lines. The SRAM fakeram_256x128 has one",
                  "(typical) Liberty view, used at every corner, with the SDC's 10% derate on its instances.",
                  "Delay arcs carry no derate, and no table carries clock uncertainty: the top applies the SDC's",
                  "(5% on cells, 20 ps setup and 8 ps hold). Setup and hold tables hold the derated checks divided",
                  "by the SDC's check derates, which the top applies again. Output arcs count from the clock port",
                  "with the block's tree, which the top's timer adds through the clock tree path groups only with",
                  "propagated clocks.",
                  "Mode shift is not modelled: integration times the scan ports from the shift SDC."]
        write_excerpt(folder, f"liberty_{corner}.txt", lines)

    for corner in ("SS", "FF"):
        lines = head(f"{base}.{corner}.spef", 14, skip=("*PROGRAM", "*VERSION"))
        nets = 0
        with open(f"{base}.{corner}.spef", errors="replace") as handle:
            for line in handle:
                if line.startswith("*D_NET"):
                    nets += 1
        lines += ["...", f"{nets} nets, extracted with the platform's rcx rules in a session with only {corner} loaded.",
                  "The rules hold one process corner, so the SS and FF files describe the same wires."]
        write_excerpt(folder, f"spef_{corner}.txt", lines)

    ports, _ = netlist_ports(f"{base}.v", args.top)
    netlist = head(f"{base}.v", 6)
    netlist += ["...", f"module {args.top}: {len(ports)} port bits"]
    write_excerpt(folder, "netlist.txt", netlist)

    for path in sorted(glob.glob(f"{base}.*.sdc")):
        mode = path.split(".")[-2]
        commands = sdc_commands(path)
        kinds = Counter(command.split()[0] for command in commands)
        lines = head(path, 16, skip=("generated-by", "# libraries:"))
        lines += ["...", "commands: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))]
        write_excerpt(folder, f"sdc_{mode}.txt", lines)

    print("\n".join(summary))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)

    ports = commands.add_parser("ports")
    ports.add_argument("--netlist", required=True)
    ports.add_argument("--top", required=True)
    ports.add_argument("--liberty", nargs="+", required=True)
    ports.add_argument("--sdc", required=True)

    timing = commands.add_parser("timing")
    timing.add_argument("--work", required=True)
    timing.add_argument("--views", required=True)
    timing.add_argument("--top", required=True)
    timing.add_argument("--corners", nargs="+", required=True)
    timing.add_argument("--tolerance-ps", type=float, required=True)

    sdc = commands.add_parser("sdc")
    sdc.add_argument("--work", required=True)
    sdc.add_argument("--views", required=True)
    sdc.add_argument("--top", required=True)
    sdc.add_argument("--modes", nargs="+", required=True)

    gds = commands.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--def", dest="def_file", required=True)
    gds.add_argument("--top", required=True)

    excerpts = commands.add_parser("headers")
    excerpts.add_argument("--views", required=True)
    excerpts.add_argument("--top", required=True)
    excerpts.add_argument("--excerpts", required=True)

    args = parser.parse_args()
    handler = {"lef": check_lef, "ports": check_ports, "timing": check_timing, "sdc": check_sdc,
               "gds": check_gds, "headers": headers}[args.command]
    sys.exit(handler(args))


if __name__ == "__main__":
    main()
