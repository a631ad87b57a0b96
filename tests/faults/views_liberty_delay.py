# Takes 10 ps off the late clock-to-output tables of wb_valid in a Liberty model of the hand-off views
import os
import re
import sys

PIN = "wb_valid"
CLOCK = "clk"
SHIFT_PS = 10.0


def group_end(text, start):
    """Index just past the closing brace of the group whose body opens after start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise SystemExit("views_liberty_delay: unbalanced braces")


def shifted_row(match):
    values = [f"{float(value) - SHIFT_PS:g}" for value in match.group(1).split(",")]
    return '"' + ",".join(values) + '"'


def shifted(match):
    return re.sub(r'"([^"]*)"', shifted_row, match.group(0))


path = sys.argv[1]
text = open(path).read()
match = re.search(rf'^\s*pin\s*\(\s*"?{re.escape(PIN)}"?\s*\)\s*\{{', text, re.M)
if not match:
    sys.exit(f"views_liberty_delay: no pin {PIN} in {path}")
pin_end = group_end(text, match.start())
body = text[match.start():pin_end]

# LATE CLOCK ARC
# The early arc carries an sdf_cond, the late one does not.
pieces = []
position = 0
changed = 0
for timing in re.finditer(r"^[ \t]*timing\s*\(\s*\)\s*\{", body, re.M):
    end = group_end(body, timing.start())
    group = body[timing.start():end]
    late_clock = (re.search(rf'related_pin\s*:\s*"?{CLOCK}"?\s*;', group)
                  and re.search(r"timing_type\s*:\s*rising_edge\s*;", group) and "sdf_cond" not in group)
    if late_clock:
        for table in re.finditer(r"cell_(rise|fall)\s*\([^)]*\)\s*\{", group):
            table_end = group_end(group, table.start())
            values = re.sub(r"values\s*\(.*?\)\s*;", shifted, group[table.start():table_end], flags=re.S)
            group = group[:table.start()] + values + group[table_end:]
            changed += 1
    pieces.append(body[position:timing.start()] + group)
    position = end
pieces.append(body[position:])
if changed != 2:
    sys.exit(f"views_liberty_delay: {changed} late clock-to-output tables of {PIN} in {path}, expected two")

with open(path + ".damaged", "w") as handle:
    handle.write(text[:match.start()] + "".join(pieces) + text[pin_end:])
os.replace(path + ".damaged", path)
print(f"{path}: late clock-to-output of {PIN} {SHIFT_PS:g} ps shorter")
