import argparse
import collections
import os
import re
import resource
import sys
import time

import klayout.db as db

SECTIONS = {"VIAS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS", "REGIONS", "NONDEFAULTRULES", "STYLES", "PROPERTYDEFINITIONS"}
PLACED = {"PLACED", "FIXED", "COVER"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
AFTER_POINT = {"(", "NEW", "+", ";", "RECT", "VIRTUAL"} | PLACED | ORIENTATIONS
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

started = time.time()
problems = []


def say(text):
    print(f"[{time.time() - started:6.1f} s] {text}", flush=True)


def fail(text):
    problems.append(text)
    print(f"FAIL: {text}", flush=True)


def compare(what, expected, found):
    print(f"  {what:<24} DEF {expected:>8}   GDS {found:>8}   {'ok' if expected == found else 'MISMATCH'}")
    if expected != found:
        fail(f"{what}: the DEF has {expected}, the GDS {found}")


def differences(what, expected, found):
    for name in sorted(set(expected) | set(found)):
        if expected.get(name, 0) != found.get(name, 0):
            fail(f"{what} {name}: the DEF has {expected.get(name, 0)}, the GDS {found.get(name, 0)}")


def words(path):
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.lstrip().startswith("#"):
                continue
            for word in re.findall(r'"[^"]*"|\S+', line) if '"' in line else line.split():
                yield number, word


def statements(path):
    """(section, line, tokens) of each statement; a section's own header and END are left out."""
    section, tokens, closing, start = None, [], False, 0
    for number, word in words(path):
        if closing:
            if word not in (section, "DESIGN"):
                fail(f"DEF line {number}: END {word} closes section {section}")
            section, closing = None, False
            continue
        if not tokens and word == "END":
            closing = True
            continue
        if not tokens and word == "PROPERTYDEFINITIONS":
            section = word
            continue
        if not tokens:
            start = number
        tokens.append(word)
        if word != ";":
            continue
        if section is None and tokens[0] in SECTIONS and len(tokens) == 3:
            section = tokens[0]
        else:
            yield section, start, tokens
        tokens = []
    if tokens or section:
        fail(f"the DEF ends inside {section or 'a statement'} at line {start}")


def count_vias(tokens, usage, wired):
    for index, word in enumerate(tokens):
        if word == ")" and wired:
            # A via follows a routing point, optionally after its mask.
            at = index + 1
            if tokens[at] == "MASK":
                at += 2
            name = tokens[at]
            if name in AFTER_POINT:
                continue
            at += 1
            if tokens[at] in ORIENTATIONS:
                at += 1
            copies = 1
            if tokens[at] == "DO":
                copies = int(tokens[at + 1]) * int(tokens[at + 3])
            usage[name] += copies
        elif word == "VIA" and tokens[index - 1] in ("+", "-"):
            points, at = 0, index + 2
            while tokens[at] != ";" and not (tokens[at] == "+" and points):
                points += tokens[at] == "("
                at += 1
            usage[tokens[index + 1]] += points


def read_def(path):
    design = {"name": None, "masters": collections.Counter(), "unplaced": [], "vias": collections.Counter(), "fills": 0}
    for section, line, tokens in statements(path):
        try:
            if section is None and tokens[0] == "DESIGN":
                design["name"] = tokens[1]
            elif section == "COMPONENTS":
                design["masters"][tokens[2]] += 1
                if not PLACED & set(tokens):
                    design["unplaced"].append(tokens[1])
            elif section in ("NETS", "SPECIALNETS"):
                count_vias(tokens, design["vias"], True)
            elif section in ("PINS", "FILLS"):
                design["fills"] += section == "FILLS"
                count_vias(tokens, design["vias"], False)
        except (IndexError, ValueError):
            fail(f"DEF line {line}: cannot read the {section} statement {' '.join(tokens[:8])} ...")
    return design


def lef_outlines(paths):
    """Size and origin of each LEF macro, in microns."""
    outlines, name = {}, None
    for path in paths:
        with open(path) as source:
            for line in source:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    name = fields[1]
                    outlines[name] = {"size": None, "origin": (0.0, 0.0)}
                elif fields[:1] == ["SIZE"] and name:
                    outlines[name]["size"] = (float(fields[1]), float(fields[3]))
                elif fields[:1] == ["ORIGIN"] and name:
                    outlines[name]["origin"] = (float(fields[1]), float(fields[2]))
                elif fields[:2] == ["END", name]:
                    name = None
    return outlines


# INPUTS
parser = argparse.ArgumentParser(description="Write the GDS of a placed or routed DEF, with the cells' layouts merged.")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--vt", default="LVT RVT SLVT", help="threshold flavours of the cell libraries")
parser.add_argument("--black-box", action="append", default=[], help="macro with no layout, written as its outline")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tags = [VT_TAGS[vt] for vt in args.vt.split()]
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in tags]
lef_files += [f"{platform}/lef/{name}.lef" for name in args.black_box]
gds_files = [f"{platform}/gds/asap7sc7p5t_28_{tag}_220121a.gds" for tag in tags]
technology_file = f"{platform}/KLayout/asap7.lyt"
for path in [args.def_file, technology_file, *lef_files, *gds_files]:
    if not os.path.isfile(path):
        sys.exit(f"FAIL: missing input {path}")

# LAYER SETUP
# The .lyt names its LEF files relative to the DEF's folder, so they are
# replaced by the full list. LEF files beside the DEF are not read.
technology = db.Technology()
technology.load(technology_file)
load_options = technology.load_layout_options
config = load_options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
# Every macro comes in as an empty cell, filled from the cells' GDS below.
config.macro_resolution_mode = 2
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False
# Metal fill is real metal, so it goes onto the drawing datatype.
config.produce_fills = True
config.fills_suffix = ""
config.fills_datatype = 0
load_options.lefdef_config = config
config = load_options.lefdef_config

layer_map = {}
for entry in config.layer_map.to_string().splitlines():
    match = re.match(r"\s*'?([^\s:']+)'?\s*:\s*(\d+)/(\d+)", entry)
    if match:
        layer_map[match.group(1)] = (int(match.group(2)), int(match.group(3)))
pin_layers = {layer_map[name + config.pins_suffix]: layer_map[name] for name in layer_map
              if name + config.pins_suffix in layer_map}
if not pin_layers or "BOUNDARY" not in layer_map:
    sys.exit(f"FAIL: the layer map of {technology_file} gives no pin or boundary layers")

# DEF
say(f"reading {args.def_file}")
design = read_def(args.def_file)
if not design["name"]:
    sys.exit(f"FAIL: {args.def_file} names no DESIGN")
layout = db.Layout()
layout.read(args.def_file, load_options)
say(f"streamed the DEF, {layout.cells()} cells")

# CELL LAYOUTS
libraries, library, origin_of = [], {}, {}
for path in gds_files:
    source = db.Layout()
    source.read(path)
    libraries.append(source)  # keeps each layout alive for its cells
    for cell in source.each_cell():
        if cell.name in library:
            fail(f"{cell.name} is in both {origin_of[cell.name]} and {path}")
        library[cell.name], origin_of[cell.name] = cell, path

outlines = lef_outlines(lef_files)
boundary = layout.layer(*layer_map["BOUNDARY"])
for cell in list(layout.each_cell()):
    if not cell.is_ghost_cell():
        continue
    if cell.name in args.black_box:
        outline = outlines.get(cell.name, {"size": None})
        if not outline["size"] or outline["origin"] != (0.0, 0.0):
            fail(f"black box {cell.name} has no LEF SIZE, or an ORIGIN other than 0 0")
            continue
        cell.shapes(boundary).insert(db.DBox(0, 0, *outline["size"]))
    elif cell.name in library:
        cell.copy_tree(library[cell.name])
    else:
        fail(f"{cell.name} has no layout in {', '.join(gds_files)}")
        continue
    cell.ghost_cell = False
say("merged the cell layouts")

# PIN SHAPES
# Pin shapes are metal, and KLayout's DRC deck reads only the drawing
# datatype, so the top's pin shapes are drawn there too. Labels stay on the
# label datatype of the layer map.
top = layout.cell(design["name"])
copied = 0
for (number, datatype), drawing in pin_layers.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    pins = db.Region(top.shapes(index))
    top.shapes(layout.layer(*drawing)).insert(pins)
    copied += pins.count()
say(f"copied {copied} pin shapes to the drawing datatype")

# WRITE
save_options = technology.save_layout_options
save_options.format = "GDS2"
save_options.write_context_info = False
save_options.gds2_write_timestamps = False
unchecked = args.gds_file + ".unchecked"
layout.write(unchecked, save_options)
say(f"wrote {unchecked}")

# CHECK
# The written file is read back and held to the DEF.
written = db.Layout()
written.read(unchecked)
tops = [cell.name for cell in written.top_cells()]
if tops != [design["name"]]:
    fail(f"the top cells are {tops}, not {design['name']} alone")
via_prefix = config.via_cellname_prefix
# The reader puts the FILLS section into a cell of its own below the top.
fill_cell = design["name"] + "_DEF_FILL"
placed, vias, others = collections.Counter(), collections.Counter(), collections.Counter()
via_cells = set()


def tally(holder, copies):
    for instance in holder.each_inst():
        name = instance.cell.name
        count = copies * (instance.size() if instance.is_regular_array() else 1)
        # A via with a MASK gets a cell of its own, named with the three masks.
        via = name[len(via_prefix):] if name.startswith(via_prefix) else None
        if via and via not in design["vias"]:
            via = re.sub(r"(_\d+){3}$", "", via)
        if via in design["vias"]:
            vias[via] += count
            via_cells.add(name)
        elif name in design["masters"]:
            placed[name] += count
        elif name == fill_cell and design["fills"]:
            tally(instance.cell, count)
        else:
            others[name] += count


gds_top = written.cell(design["name"])
if gds_top:
    tally(gds_top, 1)
for cell in written.each_cell():
    if cell.name not in (design["name"], fill_cell) and cell.child_instances():
        fail(f"{cell.name} holds instances; every cell below the top should be a leaf")

masters = design["masters"]
placed_def = sum(masters.values()) - len(design["unplaced"])
print("counts")
compare("components", placed_def, sum(placed.values()))
compare("cell masters", len(masters), len(placed))
compare("vias", sum(design["vias"].values()), sum(vias.values()))
compare("via kinds", len(design["vias"]), len(vias))
holders = [cell for cell in (gds_top, written.cell(fill_cell) if design["fills"] else None) if cell]
compare("cells", len(holders) + len(masters) + len(via_cells), written.cells())
if design["unplaced"]:
    fail(f"{len(design['unplaced'])} components have no place, such as {design['unplaced'][0]}")
differences("master", masters, placed)
differences("via", design["vias"], vias)
for name, copies in others.items():
    fail(f"the top places {copies} of {name}, which the DEF does not")

for name in masters:
    cell = written.cell(name)
    if cell is None:
        continue
    layers = [index for index in written.layer_indexes() if not cell.shapes(index).is_empty()]
    if name in args.black_box:
        outline = written.find_layer(*layer_map["BOUNDARY"])
        expected = db.DBox(0, 0, *outlines[name]["size"]).to_itype(written.dbu)
        if layers != [outline] or cell.bbox() != expected:
            fail(f"black box {name} should hold its outline {expected} alone")
    elif not layers:
        fail(f"{name} has no layout in the GDS")
print(f"  black boxes: {', '.join(sorted(set(args.black_box) & set(masters))) or 'none'}")

known = set(layer_map.values())
for index in written.layer_indexes():
    info = written.get_info(index)
    for holder in holders:
        if not holder.shapes(index).is_empty() and (info.layer, info.datatype) not in known:
            fail(f"{holder.name} holds shapes on {info.layer}/{info.datatype}, which the platform's layer map does not name")

memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
if problems:
    say(f"FAILED with {len(problems)} problems; the unchecked GDS is {unchecked} (peak memory {memory:.0f} MB)")
    sys.exit(1)
os.replace(unchecked, args.gds_file)
say(f"wrote {args.gds_file} (peak memory {memory:.0f} MB)")
