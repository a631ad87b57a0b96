#!/usr/bin/env python3
import argparse
import json
import re
import sys

STANDARD_CELL_GROUPS = ("Sequential", "Combinational", "Clock")


class CheckError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def one_value(text, pattern, what, path):
    values = re.findall(pattern, text, flags=re.M)
    if len(values) != 1:
        raise CheckError(f"{path}: {len(values)} lines of {what}, expected 1")
    return values[0]


def figure(path, name):
    return int(one_value(read(path), rf"^FIGURE {name} (-?\d+)$", f"FIGURE {name}", path))


def passed(path):
    lines = [line for line in read(path).splitlines() if line and not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS":
        raise CheckError(f"{path}: the bench did not pass ({lines[-1] if lines else 'empty log'})")


def check_latency(args):
    passed(args.rtl)
    passed(args.netlist)
    rtl = figure(args.rtl, "latency")
    netlist = figure(args.netlist, "latency")
    print(f"netlist-latency: run {args.run}, RTL {rtl} cycles, netlist {netlist} cycles")
    if rtl < 0 or rtl != netlist:
        raise CheckError("the netlist latency differs from the RTL latency")


def window_power(folder, power_folder, label, rtl_log, start_name, end_name):
    """Standard-cell power (W), window (ps) and annotation of one netlist run."""
    run_log = f"{folder}/{label}.log"
    passed(run_log)
    for name in (start_name, end_name):
        rtl, netlist = figure(rtl_log, name), figure(run_log, name)
        if rtl != netlist:
            raise CheckError(f"{run_log}: FIGURE {name} {netlist}, but the RTL run traced to {rtl}")
    text = read(run_log)
    start_ps = int(one_value(text, r"^NETBENCH window_start_ps (\d+)$", "window start", run_log))
    end_ps = int(one_value(text, r"^NETBENCH window_end_ps (\d+)$", "window end", run_log))

    activity_log = f"{folder}/{label}.activity.log"
    pins = int(one_value(read(activity_log), r"^NETBENCH pins (\d+)$", "pin count", activity_log))
    power_log = f"{power_folder}/power_{label}.log"
    text = read(power_log)
    annotated = int(one_value(text, r"^Annotated (\d+) pin activities\.$", "annotated pins", power_log))
    if annotated != pins:
        raise CheckError(f"{power_log}: {annotated} of the {pins} pins of the activity file annotated")
    parasitics = one_value(text, r"^NETBENCH parasitics (\w+)", "parasitics", power_log)
    clocks = one_value(text, r"^NETBENCH clocks (\w+)$", "clocks", power_log)

    json_path = f"{power_folder}/power_{label}.json"
    try:
        groups = json.loads(read(json_path))
        cells = sum(float(groups[group]["total"]) for group in STANDARD_CELL_GROUPS)
        rest = float(groups["Total"]["total"]) - float(groups["Macro"]["total"]) - float(groups["Pad"]["total"])
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{json_path}: unreadable power report ({error})")
    if cells <= 0 or abs(cells - rest) > 1e-3 * rest:
        raise CheckError(f"{json_path}: the groups do not add up to the total less the SRAMs")
    return cells, start_ps, end_ps, pins, parasitics, clocks


def check_power(args):
    full = window_power(args.folder, args.power_folder, "full", args.full_rtl, "tile_start_ns", "tile_end_ns")
    idle = window_power(args.folder, args.power_folder, "idle", args.idle_rtl, "idle_start_ns", "idle_end_ns")
    print(f"idle-power: corner {args.corner}, parasitics {full[4]}, clocks {full[5]}")
    for label, (power, start, end, pins, _, _) in (("full load", full), ("idle", idle)):
        print(f"idle-power: {label:9} {power * 1e3:9.3f} mW, window {start / 1e3:.3f} to {end / 1e3:.3f} ns"
              f" ({(end - start) / 1e3:.0f} ns), {pins} pins annotated")
    ratio = 100.0 * idle[0] / full[0]
    print(f"idle-power: idle is {ratio:.2f}% of full load, limit {args.limit_pct:g}%")
    if ratio > args.limit_pct:
        raise CheckError(f"idle power {ratio:.2f}% of full load is over {args.limit_pct:g}%")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    latency = commands.add_parser("latency")
    latency.add_argument("--run", required=True)
    latency.add_argument("--rtl", required=True)
    latency.add_argument("--netlist", required=True)
    power = commands.add_parser("power")
    power.add_argument("--limit-pct", type=float, required=True)
    power.add_argument("--corner", required=True)
    power.add_argument("--folder", required=True)
    power.add_argument("--power-folder", required=True)
    power.add_argument("--full-rtl", required=True)
    power.add_argument("--idle-rtl", required=True)
    args = parser.parse_args()

    try:
        if args.command == "latency":
            check_latency(args)
        else:
            check_power(args)
    except CheckError as error:
        print(f"{args.command}: FAIL: {error}")
        return 1
    print(f"{args.command}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
