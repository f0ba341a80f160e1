"""Standard-cell idle power against full load.

For each corner (SS and TT), runs the static timer's power report on the final
netlist with its extracted parasitics, once with the activity of the bench's
workload run and once with that of its idle run (the same input with no
profile subscribed, over the same time), and compares the standard-cell power
(the total less the SRAMs' own power) of the two. The target holds when idle
is at most the limit's share of full load at the judging corner (SS). The
leakage of each threshold flavour and of each unit goes into leakage.txt.

Fails, with a non-zero exit, on a missing input, a timer error, a report that
cannot be read, activity that reaches under the given share of the pins, or a
ratio over the limit at the judging corner.
"""
import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--workload", required=True, help="activity file of the workload run")
parser.add_argument("--idle", required=True, help="activity file of the idle run")
parser.add_argument("--scope", required=True, help="the design's instance path in the activity files")
parser.add_argument("--corner", action="append", required=True,
                    help="NAME=LIB[,LIB...], the SRAM's Liberty last; repeated")
parser.add_argument("--judge", default="SS", help="the corner that the limit is judged at")
parser.add_argument("--limit", type=float, default=0.15)
parser.add_argument("--min-annotated", type=float, default=0.95,
                    help="least share of pins that the activity files must reach")
parser.add_argument("--sta", default="sta")
parser.add_argument("--out", required=True)
args = parser.parse_args()

script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "report_power.tcl")
for path in (args.netlist, args.spef, args.sdc, args.workload, args.idle, script):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"idle_power: FAIL missing or empty input {path}")
os.makedirs(args.out, exist_ok=True)

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def parse(report):
    text = open(report).read()
    rows = {}
    for line in text.splitlines():
        parts = line.split()
        if parts and parts[0] in GROUPS and len(parts) >= 5:
            try:
                rows[parts[0]] = [float(v) for v in parts[1:5]]
            except ValueError:
                sys.exit(f"idle_power: FAIL unreadable power row in {report}: {line}")
    missing = [g for g in ("Macro", "Total") if g not in rows]
    if missing:
        sys.exit(f"idle_power: FAIL no {', '.join(missing)} row in {report}")
    # report_activity_annotation: one line for each source of activity
    # (saif, clock, constant, ...) and one for the pins with none
    counts = {}
    for line in text.splitlines():
        m = re.match(r"^([a-z_]+)\s+(\d+)$", line.strip())
        if m:
            counts[m.group(1)] = int(m.group(2))
    if "unannotated" not in counts or "saif" not in counts:
        sys.exit(f"idle_power: FAIL no activity annotation counts in {report}")
    u = counts.pop("unannotated")
    a = sum(counts.values())
    return rows, a / max(1, a + u)


def unit_of(name):
    levels = name.split(".")
    unit = ".".join(levels[:2]) if len(levels) > 2 else levels[0] if len(levels) == 2 else "(top level)"
    return re.sub(r"\[\d+\]", "[*]", unit)


def flavour_of(cell):
    m = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
    if not m:
        return "macro"
    return {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}.get(m.group(1), m.group(1))


def by_unit(report):
    """Power and leakage in mW: each instance's total summed by unit (its
    first two levels of hierarchy; cells at the top, the clock tree and repair
    buffers, as one), and its leakage by unit and by flavour."""
    path = report + ".instances"
    if not os.path.isfile(report + ".cells"):
        sys.exit(f"idle_power: FAIL no cell list {report}.cells")
    cells = {}
    for line in open(report + ".cells"):
        parts = line.split()
        if len(parts) != 2:
            sys.exit(f"idle_power: FAIL unreadable line in {report}.cells: {line.strip()}")
        cells[parts[0].replace("\\", "")] = parts[1]
    units, leakage_units, leakage_flavours = {}, {}, {}
    count = 0
    for line in open(path):
        parts = line.split()
        if len(parts) != 5:
            continue
        try:
            leakage, total = float(parts[2]), float(parts[3])
        except ValueError:
            continue
        count += 1
        name = parts[4].replace("\\", "")
        if name not in cells:
            sys.exit(f"idle_power: FAIL no cell for the instance {name} in {report}.cells")
        unit = unit_of(name)
        units[unit] = units.get(unit, 0.0) + total * 1e3
        flavour = flavour_of(cells[name])
        if flavour != "macro":
            leakage_units[unit] = leakage_units.get(unit, 0.0) + leakage * 1e3
        leakage_flavours[flavour] = leakage_flavours.get(flavour, 0.0) + leakage * 1e3
    if count == 0:
        sys.exit(f"idle_power: FAIL no instance rows in {path}")
    return units, leakage_units, leakage_flavours


results = {}
units = {}
leakages = {}
failed = []
jobs = []
for entry in args.corner:
    corner, _, libs = entry.partition("=")
    libs = [lib for lib in libs.split(",") if lib]
    if not libs:
        sys.exit(f"idle_power: FAIL corner {corner} has no Liberty files")
    for run, saif in (("workload", args.workload), ("idle", args.idle)):
        report = os.path.join(args.out, f"{corner}_{run}.rpt")
        if os.path.exists(report):
            os.remove(report)
        env = dict(os.environ, POWER_LIBS=" ".join(libs), POWER_NETLIST=args.netlist,
                   POWER_SPEF=args.spef, POWER_SDC=args.sdc, POWER_SAIF=saif,
                   POWER_SCOPE=args.scope, POWER_REPORT=report)
        log = os.path.join(args.out, f"{corner}_{run}.log")
        f = open(log, "w")
        process = subprocess.Popen([args.sta, "-no_splash", "-exit", script], env=env,
                                   stdout=f, stderr=subprocess.STDOUT)
        jobs.append((corner, run, report, log, f, process))

for corner, run, report, log, f, process in jobs:
    status = process.wait()
    f.close()
    errors = [line for line in open(log) if line.startswith("Error") or "ERROR" in line]
    if status != 0 or errors or not os.path.isfile(report):
        sys.exit(f"idle_power: FAIL the timer stopped on {corner} {run} (exit {status}), see {log}")
    rows, share = parse(report)
    if share < args.min_annotated:
        failed.append(f"{corner} {run}: activity reaches {share:.1%} of the pins, under {args.min_annotated:.0%}")
    total, macro = rows["Total"][3], rows["Macro"][3]
    results[(corner, run)] = (total, macro, total - macro, share)
    units[(corner, run)], *leakages[(corner, run)] = by_unit(report)

lines = ["corner  run       total mW  SRAM mW  standard cells mW  annotated"]
for (corner, run), (total, macro, cells, share) in results.items():
    lines.append(f"{corner:<7} {run:<9} {total * 1e3:8.3f} {macro * 1e3:8.3f} {cells * 1e3:18.3f}  {share:8.1%}")
for corner in dict.fromkeys(c for c, _ in results):
    full, idle = results[(corner, "workload")][2], results[(corner, "idle")][2]
    if full <= 0:
        failed.append(f"{corner}: no standard-cell power at full load")
        continue
    ratio = idle / full
    judged = corner == args.judge
    lines.append(f"idle over full load at {corner}: {ratio:.1%}"
                 + (f" (limit {args.limit:.0%}, judged here)" if judged else " (reported)"))
    if judged and ratio > args.limit:
        failed.append(f"{corner}: idle is {ratio:.1%} of full load, over {args.limit:.0%}")
if args.judge not in {c for c, _ in results}:
    failed.append(f"no results at the judging corner {args.judge}")

table = []
for corner in dict.fromkeys(c for c, _ in results):
    full, idle = units[(corner, "workload")], units[(corner, "idle")]
    table.append(f"power by unit at {corner}, mW (SRAM macros inside their units)")
    table.append(f"{'unit':<32} {'workload':>9} {'idle':>9}")
    for unit in sorted(full, key=lambda u: -full[u]):
        table.append(f"{unit:<32} {full[unit]:9.3f} {idle.get(unit, 0.0):9.3f}")
with open(os.path.join(args.out, "units.txt"), "w") as f:
    f.write("\n".join(table) + "\n")

table = []
for corner in dict.fromkeys(c for c, _ in results):
    (full_units, full_flavours), (idle_units, idle_flavours) = leakages[(corner, "workload")], leakages[(corner, "idle")]
    table.append(f"leakage by flavour at {corner}, uW (macro: the SRAM macros)")
    table.append(f"{'flavour':<32} {'workload':>9} {'idle':>9}")
    for flavour in sorted(full_flavours, key=lambda f: -full_flavours[f]):
        table.append(f"{flavour:<32} {full_flavours[flavour] * 1e3:9.2f} {idle_flavours.get(flavour, 0.0) * 1e3:9.2f}")
    standard = sum(v for f, v in idle_flavours.items() if f != "macro")
    lines.append(f"standard-cell leakage at {corner}, idle run: {standard * 1e3:.2f} uW")
    table.append(f"leakage by unit at {corner}, uW (standard cells)")
    table.append(f"{'unit':<32} {'workload':>9} {'idle':>9}")
    for unit in sorted(full_units, key=lambda u: -full_units[u]):
        table.append(f"{unit:<32} {full_units[unit] * 1e3:9.2f} {idle_units.get(unit, 0.0) * 1e3:9.2f}")
with open(os.path.join(args.out, "leakage.txt"), "w") as f:
    f.write("\n".join(table) + "\n")

summary = "\n".join(lines)
with open(os.path.join(args.out, "summary.txt"), "w") as f:
    f.write(summary + "\n" + "\n".join("FAIL " + x for x in failed) + "\n")
print(summary)
for x in failed:
    print("FAIL", x)
if failed:
    sys.exit(1)
print("idle power: PASS")
