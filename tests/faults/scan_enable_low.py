# Ties the scan enable of one chained flop low in a netlist, so the chain loses its bits there in shift
import os
import re
import sys

FLOP = "u_window.u_luma_rows.g_slot[1].g_group[12].entry[34]$_DFF_P_"

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

pin = re.compile(r"(\\" + re.escape(FLOP) + r"\s+\([^;]*?\.SE\()([^()]*)(\))")
text, count = pin.subn(r"\g<1>1'b0\g<3>", text)
if count != 1:
    sys.exit(f"scan_enable_low: {count} scan enable pins of {FLOP} in {path}, expected 1")

# Written to a new file and moved over, so that a linked copy of the netlist keeps its own
with open(path + ".fault", "w") as handle:
    handle.write(text)
os.replace(path + ".fault", path)
print(f"scan_enable_low: SE of {FLOP} tied to 1'b0 in {path}")
