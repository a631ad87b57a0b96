"""The block's LEF abstract from the layout tool's, with the obstructions cut
down to the signal layers and the M8 supply straps added to the supply pins."""

import argparse
from collections import defaultdict

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def merged_straps(path):
    """{pin: [(layer, x0, y0, x1, y1)]} in database units, with the pieces of
    each strap joined end to end."""
    rows = defaultdict(list)
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        pin, layer = fields[0], fields[1]
        x0, y0, x1, y1 = map(int, fields[2:6])
        rows[(pin, layer, y0, y1)].append((x0, x1))
    straps = defaultdict(list)
    for (pin, layer, y0, y1), spans in sorted(rows.items()):
        spans.sort()
        start, end = spans[0]
        for x0, x1 in spans[1:]:
            if x0 <= end:
                end = max(end, x1)
            else:
                straps[pin].append((layer, start, y0, end, y1))
                start, end = x0, x1
        straps[pin].append((layer, start, y0, end, y1))
    return straps


def microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def rewrite(lines, straps, units):
    out = []
    pin = None
    in_port = False
    in_obs = False
    keep_layer = True
    added = defaultdict(int)
    for line in lines:
        words = line.split()
        head = words[0] if words else ""
        if head == "PIN":
            pin = words[1]
        elif head == "PORT":
            in_port = True
        elif head == "END" and in_port and len(words) == 1:
            # The straps go at the end of the supply pin's port.
            for layer, x0, y0, x1, y1 in straps.get(pin, []):
                out.append(f"      LAYER {layer} ;\n")
                out.append(f"        RECT  {microns(x0, units)} {microns(y0, units)} "
                           f"{microns(x1, units)} {microns(y1, units)} ;\n")
                added[pin] += 1
            in_port = False
        elif head == "OBS":
            in_obs = True
        elif head == "END" and in_obs:
            in_obs = False
            keep_layer = True
        elif head == "LAYER" and in_obs:
            keep_layer = words[1] in SIGNAL_LAYERS
            if not keep_layer:
                continue
        elif head == "RECT" and in_obs and not keep_layer:
            continue
        out.append(line)
    return out, added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--straps", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = open(args.abstract).readlines()
    units = 1000
    for line in lines:
        words = line.split()
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
    straps = merged_straps(args.straps)
    out, added = rewrite(lines, straps, units)
    missing = [pin for pin in straps if not added[pin]]
    if missing:
        raise SystemExit(f"views_lef: no port to take the straps of {' '.join(missing)}")
    with open(args.output, "w") as handle:
        handle.writelines(out)
    for pin in sorted(added):
        print(f"{pin}: {added[pin]} M8 straps added")


if __name__ == "__main__":
    main()
