# Drops the SRAM's derates, which are set on its library cell, from a written SDC of the hand-off views
import os
import sys

path = sys.argv[1]
lines = open(path).readlines()
kept = [line for line in lines if not (line.startswith("set_timing_derate") and "get_lib_cells" in line)]
if len(kept) == len(lines):
    sys.exit(f"views_sdc_derate: no derate on a library cell in {path}")

with open(path + ".damaged", "w") as handle:
    handle.writelines(kept)
os.replace(path + ".damaged", path)
print(f"{path}: {len(lines) - len(kept)} derates on library cells dropped")
