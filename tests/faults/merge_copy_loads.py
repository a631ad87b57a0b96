# Moves the loads of one register copy back onto its source's output net in a DEF.
import re
import sys

path = sys.argv[1]
source = r"u_filter.u_coeff_select.g_lane\[0\].s4_coeff\[25\]$_DFF_P_"

with open(path) as file:
    text = file.read()

# The first copy of the source that the layout holds (the copy numbers follow
# the layout)
found = re.search(r"\( (" + re.escape(source) + r"_copy\d+) QN \)", text)
if not found:
    sys.exit(f"{source} has no copy in {path}")
copy = found.group(1)

# PIN LISTS
statement = re.compile(r"    - \S+((?:\s+\( [^()]+ \))+)")


def pin_list(register):
    driver = f"( {register} QN )"
    start = text.rindex("\n    - ", 0, text.index(driver)) + 1
    match = statement.match(text, start)
    pins = re.findall(r"\( [^()]+ \)", match.group(1))
    return match.start(1), match.end(1), driver, pins


source_start, source_end, _, source_pins = pin_list(source)
copy_start, copy_end, copy_driver, copy_pins = pin_list(copy)
loads = [pin for pin in copy_pins if pin != copy_driver]
if not loads:
    sys.exit(f"{copy} drives no loads in {path}")

# MERGE
edits = sorted([
    (source_start, source_end, " " + " ".join(source_pins + loads)),
    (copy_start, copy_end, " " + copy_driver),
], reverse=True)
for start, end, pins in edits:
    text = text[:start] + pins + text[end:]

with open(path, "w") as file:
    file.write(text)
print(f"{len(loads)} loads of {copy} moved onto the output net of {source}")
