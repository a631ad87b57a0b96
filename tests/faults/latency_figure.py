# Adds one cycle to the latency figure of a netlist run's log
import os
import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

text, count = re.subn(r"^FIGURE latency (\d+)$", lambda match: f"FIGURE latency {int(match.group(1)) + 1}",
                      text, flags=re.M)
if count != 1:
    sys.exit(f"latency_figure: {count} latency figures in {path}, expected 1")

with open(path + ".fault", "w") as handle:
    handle.write(text)
os.replace(path + ".fault", path)
print(f"latency_figure: {path} now reports one cycle more")
