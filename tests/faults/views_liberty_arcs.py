# Drops every timing group of the prm_valid pin from a Liberty model of the hand-off views
import os
import re
import sys

PIN = "prm_valid"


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
    raise SystemExit("views_liberty_arcs: unbalanced braces")


path = sys.argv[1]
text = open(path).read()
match = re.search(rf'^\s*pin\s*\(\s*"?{re.escape(PIN)}"?\s*\)\s*\{{', text, re.M)
if not match:
    sys.exit(f"views_liberty_arcs: no pin {PIN} in {path}")
pin_end = group_end(text, match.start())
body = text[match.start():pin_end]

# TIMING GROUPS
kept = []
position = 0
dropped = 0
for timing in re.finditer(r"^[ \t]*timing\s*\(\s*\)\s*\{", body, re.M):
    kept.append(body[position:timing.start()])
    position = group_end(body, timing.start())
    if body[position:position + 1] == "\n":
        position += 1
    dropped += 1
kept.append(body[position:])
if not dropped:
    sys.exit(f"views_liberty_arcs: {PIN} has no timing group in {path}")

with open(path + ".damaged", "w") as handle:
    handle.write(text[:match.start()] + "".join(kept) + text[pin_end:])
os.replace(path + ".damaged", path)
print(f"{path}: {dropped} timing groups of {PIN} dropped")
