"""Tables of doc/integration.rst from the hand-off views, and their comparison with the committed ones."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from views_check import Table, liberty_pins, parse_liberty, timing_groups  # noqa: E402

TOP = "reedmace_lr"
CORNERS = ("SS", "FF")
EDGES = ("west", "east", "north", "south")

# Liberty look-up point: clock and data slews near those of the block's own
# port paths at each corner
REFERENCE_SLEW = {"SS": 40.0, "FF": 20.0}

BUS_GAP = 5.0
TOLERANCE_SHARE = 0.01
TOLERANCE_PS = 0.5
TOLERANT_TABLES = ("timing_",)

LEF_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO", "CLASS",
                  "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE",
                  "PORT", "LAYER", "RECT", "OBS"}


class ViewError(Exception):
    pass


# READING THE VIEWS

def view_path(views, suffix):
    path = f"{views}/{TOP}.{suffix}"
    if not os.path.isfile(path):
        raise ViewError(f"no {path}")
    return path


def read_lef(path):
    """The macro of the block: outline, pins with their shapes, obstructions."""
    macro = {"name": None, "class": None, "foreign": None, "origin": None, "size": None,
             "pins": {}, "obs": defaultdict(list)}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        head = words[0]
        if head not in LEF_STATEMENTS and not head.startswith("ANTENNA"):
            raise ViewError(f"{path}:{number}: cannot read the LEF statement '{head}'")
        if head == "MACRO":
            if words[1] != TOP:
                raise ViewError(f"{path}:{number}: macro {words[1]}, not {TOP}")
            macro["name"] = words[1]
            section = "macro"
        elif head == "CLASS" and section == "macro":
            macro["class"] = " ".join(words[1:])
        elif head == "FOREIGN" and section == "macro":
            macro["foreign"] = (words[1], *(float(value) for value in words[2:4]))
        elif head == "ORIGIN" and section == "macro":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif head == "SIZE" and section == "macro":
            macro["size"] = (float(words[1]), float(words[3]))
        elif head == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][pin["name"]] = pin
            section = "pin"
        elif head == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif head == "USE" and section == "pin":
            pin["use"] = words[1]
        elif head == "OBS":
            section = "obs"
        elif head == "LAYER":
            layer = words[1]
        elif head == "RECT":
            box = tuple(round(float(value), 3) for value in words[-4:])
            if section == "pin":
                pin["shapes"].append((layer, *box))
            elif section == "obs":
                macro["obs"][layer].append(box)
            else:
                raise ViewError(f"{path}:{number}: a RECT outside a pin or obstruction")
        elif head == "END" and len(words) > 1 and section == "pin" and words[1] == pin["name"]:
            section = "macro"
        elif head == "END" and len(words) == 1 and section == "obs":
            section = "macro"
    if macro["name"] != TOP or macro["size"] is None:
        raise ViewError(f"{path}: no macro {TOP} with a SIZE")
    return macro


def read_library(path):
    """The Liberty model, past any comment lines that head the file."""
    lines = open(path).read().split("\n")
    while lines and lines[0].strip().startswith(("#", "//")):
        lines.pop(0)
    try:
        library = parse_liberty("\n".join(lines), path)
    except (ValueError, IndexError) as error:
        raise ViewError(f"{path}: {error}")
    cells = [cell for cell in library.children("cell") if cell.name == TOP]
    if len(cells) != 1:
        raise ViewError(f"{path}: no cell {TOP}")
    return library, cells[0]


def read_loads(path):
    loads = {}
    for line in open(path):
        match = re.match(r"\s*set_load\s+-pin_load\s+(\S+)\s+\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]", line)
        if match:
            for port in (match.group(2) or match.group(3)).split():
                loads[port] = float(match.group(1))
    return loads


# NAMES AND NUMBERS

def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bits_label(base, indices):
    if indices == [None]:
        return f"``{base}``"
    indices = sorted(indices, reverse=True)
    if len(indices) == 1:
        return f"``{base}[{indices[0]}]``"
    if indices[0] - indices[-1] + 1 == len(indices):
        return f"``{base}[{indices[0]}:{indices[-1]}]``"
    return f"``{base}``, {len(indices)} bits of [{indices[0]}:{indices[-1]}]"


def span(values, digits):
    low, high = f"{min(values):.{digits}f}", f"{max(values):.{digits}f}"
    return low if low == high else f"{low} to {high}"


def in_words(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


# OUTLINE

def outline_table(macro):
    width, height = macro["size"]
    origin = macro["origin"]
    origin_text = (f"{origin[0]:.3f}, {origin[1]:.3f}" if origin
                   else "0.000, 0.000 (no ORIGIN statement, so the LEF default)")
    foreign = macro["foreign"]
    foreign_text = f"``{foreign[0]}`` at {foreign[1]:.3f}, {foreign[2]:.3f}" if foreign else "none"
    signals = [pin for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    edges = Counter(pin_edge(pin, macro)[0] for pin in signals)
    layers = Counter(shape[0] for pin in signals for shape in pin["shapes"])
    whole = [layer for layer, boxes in sorted(macro["obs"].items())
             if boxes == [(0.0, 0.0, round(width, 3), round(height, 3))]]
    partial = [layer for layer in sorted(macro["obs"]) if layer not in whole]
    obstruction_text = (f"{in_words(whole)}, each a single rectangle over the whole outline" if whole else "")
    if partial:
        obstruction_text += ("; " if whole else "") + f"{in_words(partial)} in part"
    rows = [
        ["macro", f"``{macro['name']}``, class {macro['class']}"],
        ["die", f"{width:.3f} x {height:.3f} um ({width * height:,.1f} um2)"],
        ["origin", origin_text],
        ["foreign cell", foreign_text],
        ["signal pins", f"{len(signals)}: " + ", ".join(f"{edge} {edges[edge]}" for edge in EDGES)],
        ["signal pin layers", ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))],
        ["obstructions", obstruction_text or "none"],
        ["supply pins", "; ".join(f"``{pin['name']}`` ({pin['use'].lower()}) on "
                                  f"{in_words(sorted({shape[0] for shape in pin['shapes']}))}"
                                  for pin in sorted(supplies, key=lambda pin: pin["name"]))],
    ]
    lines = list_table("Outline of the LEF abstract", ["figure", "value"], rows)
    lines += ["", f"Generated from the committed views (``{TOP}.lef``) by ``make integration-tables``."]
    return lines


# PINS BY EDGE

def pin_edge(pin, macro):
    """Edge and position along it of a pin's centre, from the die's south-west corner."""
    width, height = macro["size"]
    if not pin["shapes"]:
        raise ViewError(f"pin {pin['name']} has no shape")
    x0 = min(shape[1] for shape in pin["shapes"])
    y0 = min(shape[2] for shape in pin["shapes"])
    x1 = max(shape[3] for shape in pin["shapes"])
    y1 = max(shape[4] for shape in pin["shapes"])
    touches = [edge for edge, touching in (("west", x0 <= 0), ("east", x1 >= width),
                                           ("south", y0 <= 0), ("north", y1 >= height)) if touching]
    if len(touches) != 1:
        raise ViewError(f"pin {pin['name']} touches {len(touches)} edges of the outline")
    along = (y0 + y1) / 2 if touches[0] in ("west", "east") else (x0 + x1) / 2
    return touches[0], round(along, 3)


def pin_tables(macro):
    placed = defaultdict(list)
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, along = pin_edge(pin, macro)
        base, index = split_name(pin["name"])
        layers = sorted({shape[0] for shape in pin["shapes"]})
        direction = {"INPUT": "in", "OUTPUT": "out"}.get(pin["direction"], (pin["direction"] or "none").lower())
        placed[edge].append((along, base, index, direction, "+".join(layers)))

    tables = {}
    for edge in EDGES:
        by_bus = defaultdict(list)
        for along, base, index, direction, layer in placed[edge]:
            by_bus[(base, direction)].append((along, index, layer))
        groups = []
        for (base, direction), pins in by_bus.items():
            pins.sort()
            current = [pins[0]]
            for previous, pin in zip(pins, pins[1:]):
                if pin[0] - previous[0] > BUS_GAP:
                    groups.append((base, direction, current))
                    current = []
                current.append(pin)
            groups.append((base, direction, current))
        groups.sort(key=lambda group: (group[2][0][0], group[0]))

        axis = "y" if edge in ("west", "east") else "x"
        rows = []
        for base, direction, pins in groups:
            layers = Counter(pin[2] for pin in pins)
            layer_text = pins[0][2] if len(pins) == 1 else ", ".join(f"{layer} {count}"
                                                                      for layer, count in sorted(layers.items()))
            rows.append([bits_label(base, [pin[1] for pin in pins]), direction, layer_text,
                         span([pin[0] for pin in pins], 3)])
        lines = list_table(f"Pins on the {edge} edge", ["pins", "dir", "layers", f"{axis} (um)"], rows)
        generated = f"Generated from the committed views (``{TOP}.lef``) by ``make integration-tables``."
        if placed[edge]:
            layers = Counter(pin[4] for pin in placed[edge])
            counts = in_words(f"{count} on {layer}" for layer, count in sorted(layers.items()))
            lines += ["", f"{generated} {len(placed[edge])} pins ({counts}) "
                      f"from {axis} {span([pin[0] for pin in placed[edge]], 3)} um."]
        else:
            lines += ["", f"{generated} No pins on this edge."]
        tables[f"pins_{edge}"] = lines
    return tables


# PORT TIMING

def look_up(library, group, table_name, slew, load=0.0):
    tables = group.children(table_name)
    if not tables:
        return None
    given = {"related_pin_transition": slew, "constrained_pin_transition": slew,
             "input_net_transition": slew, "total_output_net_capacitance": load}
    return Table(library, tables[0]).lookup(**given)


def worst(values, pick):
    values = [value for value in values if value is not None]
    return pick(values) if values else None


def corner_figures(library, cell, loads, corner):
    """{(base, direction, related pin, kind): {index: (first, second)}} and the clock pins' figures."""
    slew = REFERENCE_SLEW[corner]
    ports = defaultdict(dict)
    clocks = {}
    unarced = []
    for name, pin in liberty_pins(cell).items():
        base, index = split_name(name)
        direction = pin.attrs.get("direction")
        groups = timing_groups(pin)
        if pin.attrs.get("clock") == "true":
            by_type = {group.attrs.get("timing_type"): group for group in groups}
            for needed in ("min_clock_tree_path", "max_clock_tree_path", "minimum_period"):
                if needed not in by_type:
                    raise ViewError(f"{corner}: clock pin {name} has no {needed}")
            clocks[name] = (look_up(library, by_type["min_clock_tree_path"], "cell_rise", slew),
                            look_up(library, by_type["max_clock_tree_path"], "cell_rise", slew),
                            look_up(library, by_type["minimum_period"], "rise_constraint", slew))
            continue
        if not groups:
            unarced.append((base, index, direction))
            continue
        if direction == "input":
            related = defaultdict(lambda: {"setup_rising": [], "hold_rising": []})
            for group in groups:
                kind = group.attrs.get("timing_type")
                if kind not in ("setup_rising", "hold_rising"):
                    raise ViewError(f"{corner}: input {name} has a {kind} arc")
                related[group.attrs.get("related_pin")][kind] += [
                    look_up(library, group, table, slew) for table in ("rise_constraint", "fall_constraint")]
            for clock, figures in related.items():
                ports[(base, "in", clock, "check")][index] = (worst(figures["setup_rising"], max),
                                                               worst(figures["hold_rising"], max))
        elif direction == "output":
            if name not in loads:
                raise ViewError(f"no set_load on output {name} in the func SDC")
            load = loads[name] + float(pin.attrs.get("capacitance", 0.0))
            related = defaultdict(lambda: {"late": [], "early": []})
            for group in groups:
                kind = group.attrs.get("timing_type")
                if kind not in ("rising_edge", "combinational"):
                    raise ViewError(f"{corner}: output {name} has a {kind} arc")
                side = "early" if "sdf_cond" in group.attrs else "late"
                related[(group.attrs.get("related_pin"), kind)][side] += [
                    look_up(library, group, table, slew, load) for table in ("cell_rise", "cell_fall")]
            for (source, kind), figures in related.items():
                ports[(base, "out", source, kind)][index] = (worst(figures["late"], max),
                                                              worst(figures["early"], min))
        else:
            raise ViewError(f"{corner}: pin {name} has direction {direction}")
    return ports, clocks, unarced


def figure_text(values):
    values = [value for value in values if value is not None]
    return span(values, 1) if values else "none"


def timing_tables(views):
    loads = read_loads(view_path(views, "func.sdc"))
    figures = {}
    clocks = {}
    unarced = {}
    for corner in CORNERS:
        library, cell = read_library(view_path(views, f"{corner}.lib"))
        figures[corner], clocks[corner], unarced[corner] = corner_figures(library, cell, loads, corner)
    generated = (f"Generated from the committed views (``{TOP}.SS.lib``, ``{TOP}.FF.lib`` and ``{TOP}.func.sdc``) "
                 "by ``make integration-tables``")
    slews = f"{REFERENCE_SLEW['SS']:g} ps at SS and {REFERENCE_SLEW['FF']:g} ps at FF"

    tables = {}
    keys = sorted(set(figures["SS"]) | set(figures["FF"]))
    for direction, name, header in (
            ("in", "timing_inputs", ["ports", "clock", "setup SS", "hold SS", "setup FF", "hold FF"]),
            ("out", "timing_outputs", ["ports", "from", "max SS", "min SS", "max FF", "min FF"])):
        rows = []
        ports = set()
        sources = set()
        for key in [key for key in keys if key[1] == direction]:
            base, _, related, kind = key
            indices = sorted(set(figures["SS"].get(key, {})) | set(figures["FF"].get(key, {})),
                             key=lambda index: -1 if index is None else index)
            ports |= {(base, index) for index in indices}
            cells = []
            for corner in CORNERS:
                bits = figures[corner].get(key, {})
                cells += [figure_text([bits.get(index, (None, None))[0] for index in indices]),
                          figure_text([bits.get(index, (None, None))[1] for index in indices])]
            related_text = f"``{related}``"
            if kind == "combinational":
                related_text += ", combinational"
                sources.add(f"``{related}``")
            rows.append([bits_label(base, indices), related_text] + cells)
        if direction == "in":
            title = "Input timing of the Liberty models (ps)"
            text = (f"Setup and hold of {len(ports)} inputs, each the larger of the rise and fall tables, "
                    f"at a clock and data slew of {slews}.")
        else:
            title = "Output timing of the Liberty models (ps)"
            text = (f"Late (max) and early (min) delay of {len(ports)} outputs from their clock"
                    + (f", and from {in_words(sorted(sources))} where the model has a combinational arc" if sources
                       else "")
                    + f", at a clock slew of {slews} and with the load of ``{TOP}.func.sdc`` on each output beside "
                    "the pin's own capacitance. Each figure is the larger of the rise and fall tables, and the "
                    "smaller for the early delay.")
        silent = sorted({(base, index) for corner in CORNERS for base, index, pin_direction in unarced[corner]
                         if pin_direction == ("input" if direction == "in" else "output")},
                        key=lambda item: (item[0], -1 if item[1] is None else item[1]))
        if silent:
            by_base = defaultdict(list)
            for base, index in silent:
                by_base[base].append(index)
            text += f" No arcs in either model: {in_words(bits_label(base, by_base[base]) for base in by_base)}."
        tables[name] = list_table(title, header, rows) + ["", f"{generated}. {text}"]

    rows = []
    for clock in sorted(set(clocks["SS"]) | set(clocks["FF"])):
        row = [f"``{clock}``"]
        for corner in CORNERS:
            low, high, _ = clocks[corner].get(clock, (None, None, None))
            row.append(f"{figure_text([low])} to {figure_text([high])}")
        row += [figure_text([clocks[corner].get(clock, (None, None, None))[2]]) for corner in CORNERS]
        rows.append(row)
    lines = list_table("Clock pins in the Liberty models (ps)",
                       ["clock", "tree path SS", "tree path FF", "minimum period SS", "minimum period FF"], rows)
    lines += ["", f"{generated}. The block's own clock tree from the pin to its registers for a rising edge "
              f"(min_clock_tree_path to max_clock_tree_path), and the minimum period, at a clock slew of {slews}."]
    tables["timing_clocks"] = lines
    return tables


# SUPPLY PINS

def describe_straps(shapes, vertical):
    """Place of a set of straps: centres across them and their extent along."""
    across = sorted({round((shape[1] + shape[3]) / 2 if vertical else (shape[2] + shape[4]) / 2, 3)
                     for shape in shapes})
    along = sorted({(shape[2], shape[4]) if vertical else (shape[1], shape[3]) for shape in shapes})
    across_axis, along_axis = ("x", "y") if vertical else ("y", "x")
    steps = {round(second - first, 3) for first, second in zip(across, across[1:])}
    if len(across) <= 6:
        across_text = f"{across_axis} " + ", ".join(f"{value:.3f}" for value in across)
    elif len(steps) == 1:
        across_text = f"{across_axis} {across[0]:.3f} to {across[-1]:.3f} at a pitch of {steps.pop():.3f}"
    else:
        across_text = f"{across_axis} {across[0]:.3f} to {across[-1]:.3f}"
    if len(along) <= 4:
        along_text = f"{along_axis} " + ", ".join(f"{low:.3f} to {high:.3f}" for low, high in along)
    else:
        along_text = f"{along_axis} {min(low for low, _ in along):.3f} to {max(high for _, high in along):.3f}"
    return f"{across_text}; {along_text}"


def power_table(macro):
    rows = []
    supplies = sorted((pin for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND")),
                      key=lambda pin: pin["name"])
    for pin in supplies:
        layers = sorted({shape[0] for shape in pin["shapes"]},
                        key=lambda layer: int(re.sub(r"\D", "", layer) or 0), reverse=True)
        for layer in layers:
            shapes = [shape for shape in pin["shapes"] if shape[0] == layer]
            sizes = defaultdict(list)
            for shape in shapes:
                width, height = round(shape[3] - shape[1], 3), round(shape[4] - shape[2], 3)
                if max(width, height) < 2.0:
                    sizes[("pad", width, height)].append(shape)
                else:
                    vertical = height > width
                    sizes[("strap", vertical, min(width, height))].append(shape)
            for key in sorted(sizes, key=lambda key: (key[0] != "strap", str(key))):
                group = sizes[key]
                if key[0] == "pad":
                    _, width, height = key
                    rows.append([f"``{pin['name']}``", layer, str(len(group)), "pad", f"{width:.3f} x {height:.3f}",
                                 f"x {span([shape[1] for shape in group] + [shape[3] for shape in group], 3)}; "
                                 f"y {span([shape[2] for shape in group] + [shape[4] for shape in group], 3)}"])
                    continue
                _, vertical, width = key
                lengths = [round(shape[4] - shape[2] if vertical else shape[3] - shape[1], 3) for shape in group]
                longest = max(lengths)
                full = [shape for shape, length in zip(group, lengths) if length >= 0.75 * longest]
                short = [shape for shape, length in zip(group, lengths) if length < 0.75 * longest]
                direction = "vertical" if vertical else "horizontal"
                for part, kind in ((full, f"{direction} strap"), (short, f"short {direction} strap")):
                    if not part:
                        continue
                    part_lengths = [round(shape[4] - shape[2] if vertical else shape[3] - shape[1], 3)
                                    for shape in part]
                    rows.append([f"``{pin['name']}``", layer, str(len(part)), kind,
                                 f"{width:.3f} wide, {span(part_lengths, 3)} long", describe_straps(part, vertical)])
    lines = list_table("Supply pins of the LEF abstract (um)",
                       ["net", "layer", "shapes", "kind", "size", "place"], rows)
    lines += ["", f"Generated from the committed views (``{TOP}.lef``) by ``make integration-tables``. "
              "A pad is a shape under 2 um in both directions. A short strap is under three quarters of the "
              "longest strap of its net, layer and width."]
    return lines


# WRITING AND COMPARING

def header(target, sources):
    return [f".. Generated by make {target} (scripts/integration_tables.py) from",
            f"   {in_words(sources)}.",
            "   Do not edit this file. Change the views and run make integration-tables.", ""]


def build_tables(views):
    lef = view_path(views, "lef")
    macro = read_lef(lef)
    libraries = [view_path(views, f"{corner}.lib") for corner in CORNERS] + [view_path(views, "func.sdc")]
    tables = {"outline": ([lef], outline_table(macro)), "power": ([lef], power_table(macro))}
    for name, lines in pin_tables(macro).items():
        tables[name] = ([lef], lines)
    for name, lines in timing_tables(views).items():
        tables[name] = (libraries, lines)
    return tables


def write_tables(views, folder, target):
    tables = build_tables(views)
    os.makedirs(folder, exist_ok=True)
    for name, (sources, lines) in sorted(tables.items()):
        with open(f"{folder}/{name}.rst", "w") as handle:
            handle.write("\n".join(header(target, sources) + lines) + "\n")
    return sorted(f"{name}.rst" for name in tables)


def body(path):
    """The file's lines past its generated-file comment, with their numbers."""
    lines = open(path).read().split("\n")
    position = 0
    if lines and lines[0].startswith(".. Generated"):
        position = 1
        while position < len(lines) and lines[position].startswith("   "):
            position += 1
        while position < len(lines) and not lines[position].strip():
            position += 1
    return [(number + 1, lines[number]) for number in range(position, len(lines))]


# Timing figures are written with a decimal point. Integers (bit indices,
# port counts) are compared exactly.
NUMBER = re.compile(r"-?\d+\.\d+")


def same_line(committed, built, tolerant):
    if not tolerant:
        return committed == built
    if NUMBER.sub("#", committed) != NUMBER.sub("#", built):
        return False
    for first, second in zip(NUMBER.findall(committed), NUMBER.findall(built)):
        first, second = float(first), float(second)
        if abs(first - second) > max(TOLERANCE_PS, TOLERANCE_SHARE * max(abs(first), abs(second))):
            return False
    return True


def table_title(path):
    for line in open(path):
        if line.startswith(".. list-table::"):
            return line.split("::", 1)[1].strip()
    return "no table"


def compare(args):
    faults = []
    try:
        names = write_tables(args.views, args.out, args.target)
    except (ViewError, OSError) as error:
        print(f"FAIL note: cannot build the tables from {args.views}: {error}")
        return 1
    committed_names = sorted(name for name in os.listdir(args.committed) if name.endswith(".rst")) \
        if os.path.isdir(args.committed) else []
    note = open(args.note).read() if os.path.isfile(args.note) else ""
    included = set(re.findall(r"^\.\. include:: (\S+)", note, re.M))
    folder = os.path.relpath(args.committed, os.path.dirname(args.note) or ".")
    for name in sorted(set(names) | set(committed_names)):
        committed = f"{args.committed}/{name}"
        built = f"{args.out}/{name}"
        if name not in names:
            faults.append(f"{committed} is not a table of the views")
            continue
        if name not in committed_names:
            faults.append(f"{name} ({table_title(built)}): not in {args.committed}")
            continue
        if f"{folder}/{name}" not in included:
            faults.append(f"{name} ({table_title(built)}): not included by {args.note}")
        tolerant = name.startswith(TOLERANT_TABLES)
        ours, theirs = body(committed), body(built)
        for position in range(max(len(ours), len(theirs))):
            mine = ours[position] if position < len(ours) else (None, "(end of file)")
            other = theirs[position] if position < len(theirs) else (None, "(end of file)")
            if mine[1] == other[1] or (mine[0] and other[0] and same_line(mine[1], other[1], tolerant)):
                continue
            line = mine[0] or len(open(committed).read().split("\n"))
            faults.append(f"{name} ({table_title(built)}) differs at line {line}:\n"
                          f"      committed: {mine[1].strip()}\n"
                          f"      views:     {other[1].strip()}")
            break
    for fault in faults:
        print(f"  {fault}")
    rule = f"port timing within {TOLERANCE_SHARE:.0%} or {TOLERANCE_PS:g} ps, the rest exactly"
    if faults:
        print(f"FAIL note: the committed integration tables differ from the views in {args.views} "
              f"({len(faults)} of {len(names)} tables; {rule})")
        return 1
    print(f"PASS note: {len(names)} tables of {args.committed} match the views in {args.views} ({rule})")
    return 0


def write(args):
    try:
        names = write_tables(args.views, args.out, args.target)
    except (ViewError, OSError) as error:
        print(f"integration tables: {error}")
        return 1
    print(f"integration tables: {len(names)} files in {args.out} from {args.views}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("write", "compare"):
        command = commands.add_parser(name)
        command.add_argument("--views", required=True)
        command.add_argument("--out", required=True)
        command.add_argument("--target", required=True)
        if name == "compare":
            command.add_argument("--committed", required=True)
            command.add_argument("--note", required=True)
    args = parser.parse_args()
    sys.exit({"write": write, "compare": compare}[args.command](args))


if __name__ == "__main__":
    main()
