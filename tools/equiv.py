#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import resource
import shutil
import subprocess
import sys
import time
from pathlib import Path

FLOP = re.compile(r"^\s*((?:DFF|SDF)\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
COPY = re.compile(r"(.*?)(?:_copy\d+)+$")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(", re.M)
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")


def fail(message):
    print(f"EQUIV FAIL: {message}", flush=True)
    sys.exit(1)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def as_map(pairs):
    return "{" + ", ".join(f"{key}: {value}" for key, value in pairs.items()) + "}"


def registers(text):
    return {match.group(2).lstrip("\\"): match for match in FLOP.finditer(text)}


# Ports that the RTL ties off and layout drives (the scan outputs) become
# plain wires, so that both sides have the same ports.
def without_ports(text, ports, source):
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, count = re.subn(rf",\s*{re.escape(port)}\b|\b{re.escape(port)}\s*,", "", header)
        if count != 1:
            fail(f"port {port} is named {count} times in the port list of {source}")
        body, count = re.subn(rf"\boutput(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;",
                              rf"wire\1 {port};", body)
        if count != 1:
            fail(f"output {port} is declared {count} times in {source}")
    return header + body


def known_cells(text, library_cells, source):
    masters = set(INSTANCE.findall(text)) - {"module"}
    unknown = sorted(master for master in masters
                     if master not in library_cells and not PHYSICAL.match(master))
    if unknown:
        fail(f"{source} holds cells that no library describes: {unknown[:8]}")


def prepare(folder, libraries):
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "in" / "lib").mkdir(parents=True)
    for library in libraries:
        os.link(library, folder / "in" / "lib" / library.name)
    return [f"in/lib/{library.name}" for library in libraries]


def check(name, folder, job, budget):
    (folder / "job.yaml").write_text("\n".join(job) + "\n")
    start = time.monotonic()
    try:
        with open(folder / "eqcheck.out", "w") as out:
            result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=budget + 600)
        exit_code = result.returncode
    except subprocess.TimeoutExpired:
        exit_code = None
    except FileNotFoundError:
        fail("eqcheck is not on the PATH")
    wall = time.monotonic() - start
    peak_gb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024

    report_path = folder / "report.json"
    report = json.loads(report_path.read_text()) if report_path.is_file() else {}
    verdict = report.get("verdict", "no report")
    used = report.get("resources", {})
    lines = [f"{name}: exit {exit_code}, verdict {verdict}, wall {wall:.0f} s,"
             f" peak memory {used.get('peak_rss_mb', 0) / 1024:.1f} GB by the report"
             f" ({peak_gb:.1f} GB for all runs so far)"]
    if report.get("claim"):
        lines.append(f"  claim: {report['claim']}")
    for reason in report.get("reasons", []):
        lines.append(f"  reason {reason.get('code')}: {reason.get('detail')}")
    comparison = report.get("comparison", {})
    if comparison:
        lines.append(f"  compare points {comparison.get('compare_points_compared')}"
                     f" of {comparison.get('compare_points_comparable')},"
                     f" differences {comparison.get('differences_found')}")
    for difference in comparison.get("differences", [])[:8]:
        lines.append(f"  difference: {json.dumps(difference)[:400]}")
    diagnosis = report.get("diagnosis", {})
    for note in diagnosis.get("notes", []):
        lines.append(f"  note: {note}")
    for point in diagnosis.get("open", [])[:8] + diagnosis.get("failing", [])[:8]:
        lines.append(f"  open: {json.dumps(point)[:400]}")
    if report.get("hints"):
        lines.append(f"  hints: {report['hints'][:600]}")
    passed = exit_code == 0 and verdict == "EQUIVALENT"
    return passed, lines


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--synth-netlist", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--design", default="design.json")
parser.add_argument("--vt", default="LVT RVT SLVT")
parser.add_argument("--constant", action="append", default=[])
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--budget", type=int, default=3600)
parser.add_argument("--memory", type=int, default=10)
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
top = design["top"]
rtl_files = [Path(name).resolve() for name in design["files"]]
clocks = [clock["port"] for clock in design["clocks"]]
constants = dict(item.split("=", 1) for item in args.constant)

netlist = Path(args.netlist).resolve()
synth_netlist = Path(args.synth_netlist).resolve()
stages = Path(args.stages).resolve()
for needed in [netlist, synth_netlist, stages / "hints.lec", *rtl_files]:
    if not needed.is_file():
        fail(f"missing input {needed}")

# WORK FOLDER
# The checker refuses a path through a symbolic link and inputs in its working
# folder, so each job runs in a real folder with its inputs in in/ below it.
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
work = work.resolve()
(work / "summary.txt").unlink(missing_ok=True)

# LIBRARIES
# Plain copies, because the checker is not known to read gzip.
library_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
sources = []
for vt in args.vt.split():
    for group in ["INVBUF", "SIMPLE", "AO", "OA"]:
        sources += sorted(library_dir.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib.gz"))
    sources.append(library_dir / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
sources.append(library_dir / "fakeram_256x128.lib")
shutil.rmtree(work / "lib", ignore_errors=True)
(work / "lib").mkdir()
libraries = []
for source in sources:
    if not source.is_file():
        fail(f"missing library {source}")
    target = work / "lib" / source.name.removesuffix(".gz")
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rb") as src, open(target, "wb") as dst:
        shutil.copyfileobj(src, dst)
    libraries.append(target)

# The checker drops cells that no library describes, so only fill and tap
# cells may be missing from the libraries.
library_cells = set()
for library in libraries:
    library_cells |= set(re.findall(r'^\s*cell\s*\(\s*"?(\w+)', library.read_text(), re.M))

common = [
    f"clock: {quoted(clocks)}",
    "control_rule: off",
    f"constants: {as_map(constants)}",
    f"threads: {args.threads}",
    f"budget_wall_s: {args.budget}",
    f"budget_rss_gb: {args.memory}",
    "report_json: report.json",
    "log_file: eqcheck.log",
]
synth_text = without_ports(synth_netlist.read_text(), args.remove_port, synth_netlist)
known_cells(synth_text, library_cells, synth_netlist)

# RTL TO SYNTHESIS
# The word-level reference of the RTL against the synthesized netlist, guided
# by the inner stages of the same synthesis run.
rtl_dir = work / "rtl"
rtl_libraries = prepare(rtl_dir, libraries)
reference = rtl_dir / "in" / "reference.v"
command = ["gatesyn", "ref", "--top", top, "--threads", str(args.threads),
           "-o", str(reference), "--findings", str(rtl_dir / "in" / "reference.found")]
for source in sources:
    command += ["--lib", str(source)]
for port in args.remove_port:
    command += ["--remove-port", port]
if shutil.which("gatesyn") is None:
    fail("gatesyn is not on the PATH")
with open(rtl_dir / "reference.log", "w") as out:
    result = subprocess.run(command + [str(name) for name in rtl_files], stdout=out, stderr=subprocess.STDOUT)
if result.returncode != 0 or not reference.is_file() or not Path(f"{reference}.boxes").is_file():
    fail(f"the reference was not written (exit {result.returncode}), see {rtl_dir}/reference.log")
stops = [line for line in (rtl_dir / "in" / "reference.found").read_text().splitlines()
         if line.startswith("stop")]
if stops:
    fail(f"the reference stopped: {stops[0]}")
(rtl_dir / "in" / "netlist.v").write_text(synth_text)
shutil.copytree(stages, rtl_dir / "in" / "stages")

rtl_job = [
    "input_paths:",
    "  - ['in/reference.v', 'in/reference.v.boxes']",
    "  - ['in/netlist.v', 'in/reference.v.boxes']",
    f"verilog_design1_top: '{top}'",
    f"verilog_design2_top: '{top}'",
    f"liberty_files: {quoted(rtl_libraries)}",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    "hints: ['in/stages']",
] + common

# SYNTHESIS TO LAYOUT
# Layout copies registers (name_copyN), and a copy can power up unlike its
# source. So the layout netlist is the golden here, and the job shows that it
# acts as the synthesized netlist once every copy holds what its source holds.
# A hint pairs each register and copy with its synthesized source by name.
layout_dir = work / "layout"
layout_libraries = prepare(layout_dir, libraries)
layout_text = without_ports(netlist.read_text(), args.remove_port, netlist)
known_cells(layout_text, library_cells, netlist)
(layout_dir / "in" / "netlist.v").write_text(layout_text)
(layout_dir / "in" / "synth.v").write_text(synth_text)

synth_registers = registers(synth_text)
hints = []
unpaired = []
copies = 0
for index, name in enumerate(registers(layout_text)):
    copy = COPY.match(name)
    source = copy.group(1) if copy else name
    if source not in synth_registers:
        unpaired.append(name)
        continue
    copies += bool(copy)
    hints += [f"word c{index} = A:@q:{name}", f"word o{index} = B:@q:{source}", f"map c{index} = o{index}"]
(layout_dir / "in" / "copies").mkdir()
(layout_dir / "in" / "copies" / "hints.lec").write_text("\n".join(hints) + "\n")

layout_job = [
    "input_paths: ['in/netlist.v', 'in/synth.v']",
    f"verilog_design1_top: '{top}'",
    f"verilog_design2_top: '{top}'",
    f"liberty_files: {quoted(layout_libraries)}",
    "mode: replace",
    "hints: ['in/copies']",
] + common

# CHECKS
summary = [
    f"netlist {netlist}",
    f"synthesized netlist {synth_netlist}",
    f"clocks {' '.join(clocks)}, constants {as_map(constants)}, ports left out {' '.join(args.remove_port)}",
    f"layout: {copies} register copies paired with their sources,"
    f" {len(unpaired)} registers without a synthesized source {unpaired[:8]}",
]
print("\n".join(summary), flush=True)
all_passed = True
for name, folder, job in [("rtl to synthesis", rtl_dir, rtl_job), ("synthesis to layout", layout_dir, layout_job)]:
    passed, lines = check(name, folder, job, args.budget)
    all_passed &= passed
    summary += lines
    print("\n".join(lines), flush=True)
(work / "summary.txt").write_text("\n".join(summary) + "\n")

if not all_passed:
    fail(f"see {work}/summary.txt and eqcheck.out in rtl/ and layout/")
print(f"EQUIV PASS: {netlist.name} equals the RTL, through {synth_netlist.name}")
