# Moves the bnd_valid pin of the LEF abstract one M4 track (48 nm) up the block's left edge
import os
import sys

PIN = "bnd_valid"
STEP = 0.048

path = sys.argv[1]
lines = open(path).read().split("\n")

inside = False
moved = 0
for number, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", PIN]:
        inside = True
    elif words[:2] == ["END", PIN]:
        inside = False
    elif inside and words and words[0] == "RECT":
        x0, y0, x1, y1 = (float(word) for word in words[1:5])
        indent = line[:len(line) - len(line.lstrip())]
        lines[number] = f"{indent}RECT  {x0:g} {y0 + STEP:.3f} {x1:g} {y1 + STEP:.3f} ;"
        moved += 1
if moved != 1:
    sys.exit(f"views_lef_pin: {moved} shapes of {PIN} in {path}, expected one")

# Written beside and renamed, so that a linked or shared file is left alone
with open(path + ".damaged", "w") as handle:
    handle.write("\n".join(lines))
os.replace(path + ".damaged", path)
print(f"{path}: {PIN} moved {STEP * 1000:g} nm")
