# Cuts the top 60 placement rows from the core of a DEF and leaves its cells in place.
import re
import sys

path = sys.argv[1]
cut = 60
with open(path) as file:
    text = file.read()

row = re.compile(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", re.M)
heights = [int(y) for y in row.findall(text)]
levels = sorted(set(heights))
if len(levels) <= cut:
    sys.exit(f"only {len(levels)} row levels in {path}")
top = set(levels[-cut:])
dropped = sum(y in top for y in heights)
text = row.sub(lambda match: "" if int(match.group(1)) in top else match.group(0), text)

with open(path, "w") as file:
    file.write(text)
print(f"{dropped} rows from y = {min(top) / 1000:.3f} um up cut from {path}")
