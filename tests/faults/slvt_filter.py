# Swaps every standard cell of u_filter in a DEF to its SLVT master.
import re
import sys

path = sys.argv[1]
with open(path) as file:
    text = file.read()

start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
cell = re.compile(r"^(    - u_filter\.\S+ \w+_ASAP7_75t_)[RL] ", re.M)
section, swapped = cell.subn(r"\1SL ", text[start:end])
if not swapped:
    sys.exit(f"no RVT or LVT cell of u_filter in {path}")

with open(path, "w") as file:
    file.write(text[:start] + section + text[end:])
print(f"{swapped} cells of u_filter swapped to SLVT")
