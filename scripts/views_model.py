#!/usr/bin/env python3
"""Divide a timing model's setup and hold tables by the check derates of the
SDC it was written with."""

import argparse
import pathlib
import re
import sys

# The writer gives each check with the SDC's derates already in it, and a top
# that times the model with the same SDC multiplies the table by the check
# derate again, which makes a negative setup more optimistic. Delay arcs,
# clock tree paths, pulse widths and the minimum period need nothing: the
# first two are written without derates, and a top derates no pulse width.
CHECK_SIDES = {"setup": "late", "recovery": "late", "hold": "early", "removal": "early"}
DELAY_TYPES = {"combinational", "rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path",
               "three_state_enable", "three_state_disable", "clear", "preset"}
KEPT_TYPES = {"min_pulse_width", "minimum_period"}


def check_derates(sdc):
    derates = {"late": 1.0, "early": 1.0}
    for line in sdc.read_text().splitlines():
        words = line.split()
        if words[:1] != ["set_timing_derate"] or "-cell_check" not in words:
            continue
        if any(word.startswith("[") for word in words):
            continue
        side = "late" if "-late" in words else "early" if "-early" in words else None
        if side is None:
            raise SystemExit(f"views_model: derate without -early or -late: {line}")
        derates[side] = float(words[-1])
    return derates


def scaled(number, factor):
    text = f"{float(number) / factor:.3f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", type=pathlib.Path)
    parser.add_argument("--sdc", type=pathlib.Path, required=True)
    args = parser.parse_args()

    derates = check_derates(args.sdc)
    lines = args.liberty.read_text().splitlines()
    out = []
    timing_type = None
    factor = None
    in_table = False
    counts = {}
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("timing()") or stripped.startswith("timing ()"):
            timing_type = None
        match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
        if match:
            timing_type = match[1]
            kind = timing_type.split("_")[0]
            if kind in CHECK_SIDES:
                factor = derates[CHECK_SIDES[kind]]
            elif timing_type in DELAY_TYPES or timing_type in KEPT_TYPES:
                factor = None
            else:
                sys.exit(f"views_model: no rule for timing_type {timing_type}")
        if re.match(r"(rise|fall)_constraint\s*\(", stripped) and factor is not None:
            in_table = True
            counts[timing_type] = counts.get(timing_type, 0) + 1
        if in_table and "values" in stripped or in_table and stripped.startswith('"'):
            line = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda number: scaled(number[0], factor), line)
        if in_table and stripped.endswith(");"):
            in_table = False
        out.append(line)

    # A note for integration beside the writer's own
    note = (f"  /* Setup and recovery tables are divided by {derates['late']:g}, hold and removal tables by "
            f"{derates['early']:g}: the check derates of the func SDC, which a top applies again. */")
    library = next(index for index, line in enumerate(out) if line.startswith("library"))
    out.insert(library + 1, note)
    args.liberty.write_text("\n".join(out) + "\n")
    summary = ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))
    print(f"views_model: late check derate {derates['late']:g}, early {derates['early']:g}; scaled {summary}")


if __name__ == "__main__":
    main()
