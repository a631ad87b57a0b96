# Moves the loads of every register copy back onto its source's output net in a DEF.
import re
import sys

path = sys.argv[1]
source = r"u_filter.u_coeff_select.g_lane\[0\].s4_coeff\[25\]$_DFF_P_"

with open(path) as file:
    text = file.read()

# The copies of the source that the layout holds (the copy numbers follow
# the layout). One copy can drive a single load, so all of them are merged.
copies = sorted(set(re.findall(r"\( (" + re.escape(source) + r"_copy\d+) QN \)", text)))
if not copies:
    sys.exit(f"{source} has no copy in {path}")

# PIN LISTS
statement = re.compile(r"    - \S+((?:\s+\( [^()]+ \))+)")


def pin_list(register):
    driver = f"( {register} QN )"
    start = text.rindex("\n    - ", 0, text.index(driver)) + 1
    match = statement.match(text, start)
    pins = re.findall(r"\( [^()]+ \)", match.group(1))
    return match.start(1), match.end(1), driver, pins


# MERGE
source_start, source_end, _, source_pins = pin_list(source)
edits = []
loads = []
for copy in copies:
    copy_start, copy_end, copy_driver, copy_pins = pin_list(copy)
    copy_loads = [pin for pin in copy_pins if pin != copy_driver]
    loads += copy_loads
    edits.append((copy_start, copy_end, " " + copy_driver))
if not loads:
    sys.exit(f"the copies of {source} drive no loads in {path}")
edits.append((source_start, source_end, " " + " ".join(source_pins + loads)))
for start, end, pins in sorted(edits, reverse=True):
    text = text[:start] + pins + text[end:]

with open(path, "w") as file:
    file.write(text)
print(f"{len(loads)} loads of {len(copies)} copies moved onto the output net of {source}")
