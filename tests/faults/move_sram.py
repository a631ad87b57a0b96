# Moves one bank SRAM 10.8 um east, out of its column, in a placed DEF.
import re
import sys

path = sys.argv[1]
name = r"u_filter.u_coeff_select.g_lane\[3\].u_bank.u_macro"
shift = 10800
with open(path) as file:
    text = file.read()

place = re.compile(rf"^(    - {re.escape(name)} \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.M)
text, moved = place.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + shift} {match.group(3)}{match.group(4)}", text)
if moved != 1:
    sys.exit(f"{name} is placed {moved} times in {path}")

with open(path, "w") as file:
    file.write(text)
print(f"{name} moved {shift / 1000} um east in {path}")
