"""Standard-cell idle power against full load.

For each corner (SS and TT), runs the static timer's power report on the final
netlist with its extracted parasitics, once with the activity of the bench's
workload run and once with that of its idle run (the same input with no
profile subscribed, over the same time), and compares the standard-cell power
(the total less the SRAMs' own power) of the two. The target holds when idle
is at most the limit's share of full load at the judging corner (SS).

The standard cells' power is also split into the specification's budget rows.
Clock buffers go to the clock root or to the gated trees by the root of their
tree, and a cell without a unit name goes to the units whose registers, gates,
macros and ports its output reaches, in proportion to its fan-out.

Fails, with a non-zero exit, on a missing input, a timer error, a report that
cannot be read, activity that reaches under the given share of the pins, budget
rows that do not add up to the standard cells' power, or a ratio over the
limit at the judging corner.
"""
import argparse
import os
import re
import subprocess
import sys

from budget import BUDGET, GATED, LEAKAGE, OTHER, ROOT, Clock, branch_of, budget_shares, unit_row
from fanout import Netlist, Reach
from power_report import read_instances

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
parser.add_argument("--row-tolerance", type=float, default=0.001,
                    help="largest difference, mW, between the budget rows' sum and the standard cells' power")
parser.add_argument("--min-annotated", type=float, default=0.95,
                    help="least share of pins that the activity files must reach")
cycles_from = parser.add_mutually_exclusive_group(required=True)
cycles_from.add_argument("--idle-log", help="log of the idle run, with the worst symbol's engine cycles")
cycles_from.add_argument("--status-beats",
                         help="expected beats of the idle case, for a bench test that does not print the engine cycles")
parser.add_argument("--names", default="workload,idle", help="FULL,IDLE: the two runs' names in the report")
parser.add_argument("--symbol-cycles", type=int, default=50304, help="clk_rx cycles of a symbol at the real rate")
parser.add_argument("--sta", default="sta")
parser.add_argument("--jobs", type=int, default=4, help="timer runs at a time")
parser.add_argument("--out", required=True)
args = parser.parse_args()

script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "report_power.tcl")
for path in (args.netlist, args.spef, args.sdc, args.workload, args.idle, args.idle_log or args.status_beats, script):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"idle_power: FAIL missing or empty input {path}")
os.makedirs(args.out, exist_ok=True)
if len(args.names.split(",")) != 2 or not all(args.names.split(",")):
    sys.exit(f"idle_power: FAIL --names wants two names, got {args.names}")
names = dict(zip(("workload", "idle"), args.names.split(",")))
width = max(9, *(len(name) + 1 for name in names.values()))


def sdc_clocks(path):
    """Clocks of the constraints defined on a port, with their period in ps."""
    pattern = re.compile(r"create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+(\S+)\]")
    return {m.group(1): (m.group(3), float(m.group(2))) for m in pattern.finditer(open(path).read())}


def stopped_clocks(saif, scope, clocks):
    """Clocks whose port toggled under 1% of the clock's rate in the run, read from the run's activity."""
    path, marks, depth, duration, toggles = [], [], 0, None, {}
    ports = {port for port, _ in clocks.values()}
    target = scope.split("/")
    for line in open(saif):
        m = re.match(r"\s*\(DURATION (\d+)\)", line)
        if m:
            duration = int(m.group(1))
        m = re.match(r"\s*\(INSTANCE (\S+)", line)
        if m:
            path.append(m.group(1))
            marks.append(depth)
        elif path == target:
            m = re.match(r"\s*\((\S+) \(T0 .*\(TC (\d+)\)\)", line)
            if m and m.group(1) in ports:
                toggles[m.group(1)] = int(m.group(2))
        depth += line.count("(") - line.count(")")
        while marks and depth <= marks[-1]:
            marks.pop()
            path.pop()
    if duration is None or set(toggles) != ports:
        sys.exit(f"idle_power: FAIL no duration or clock port activity under {scope} in {saif}")
    stopped = {}
    for clock, (port, period) in clocks.items():
        expected = 2.0 * duration / (period * 1000.0)
        if toggles[port] < 0.01 * expected:
            stopped[clock] = (toggles[port], expected)
    return stopped


def status_cycles(path):
    """Engine cycles of each symbol, 66 an iteration, as the bench counts them from the status beats."""
    cycles = []
    for line in open(path).read().splitlines():
        if line.startswith("//"):
            continue
        try:
            value = int(line, 16)
        except ValueError:
            sys.exit(f"idle_power: FAIL unreadable beat in {path}: {line}")
        tag, payload = value >> 200, value & ((1 << 200) - 1)
        if tag >> 14 == 2:
            cycles.append(66 * (payload >> 19 & 0xFFFF))
    return cycles


# the bench's pass holds the run's status beats to the expected ones
if args.status_beats:
    expected = status_cycles(args.status_beats)
    if not expected:
        sys.exit(f"idle_power: FAIL no status beats in {args.status_beats}")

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


def read_masters(path, instances):
    masters = {}
    for line in open(path):
        parts = line.split()
        if len(parts) != 2:
            sys.exit(f"idle_power: FAIL unreadable line in {path}: {line.strip()}")
        masters[re.sub(r"\\", "", parts[0])] = parts[1]
    missing = [name for name in instances if name not in masters]
    if missing:
        sys.exit(f"idle_power: FAIL {len(missing)} instances without a master in {path}, first {missing[0]}")
    return masters


def unit_of(name):
    """First two levels of hierarchy; cells at the top (clock tree, repair buffers) as one."""
    levels = name.split(".")
    unit = ".".join(levels[:2]) if len(levels) > 2 else levels[0] if len(levels) == 2 else "(top level)"
    return re.sub(r"\[\d+\]", "[*]", unit)


def flavour(master):
    for suffix, name in (("_SRAM", "SRAM"), ("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith(suffix):
            return name
    return "macro" if master.startswith("fakeram") else "other"


def tables(instances, masters, clock, reach):
    units, rows, leakage_flavour, leakage_unit = {}, {row: 0.0 for row, _ in BUDGET}, {}, {}
    branches, counts = {}, {}
    for name, (internal, switching, leakage) in instances.items():
        master = masters[name]
        unit = unit_of(name)
        units[unit] = units.get(unit, 0.0) + internal + switching + leakage
        kind = flavour(master)
        if kind == "macro":
            continue
        leakage_flavour[kind] = leakage_flavour.get(kind, 0.0) + leakage
        leakage_unit[unit] = leakage_unit.get(unit, 0.0) + leakage
        rows[LEAKAGE] += leakage
        shares = budget_shares(name, clock, reach)
        for row, weight in shares.items():
            rows[row] += weight * (internal + switching)
        if set(shares) & {ROOT, GATED}:
            key = (next(iter(shares)), branch_of(name, clock))
            branches[key] = branches.get(key, 0.0) + internal + switching
            counts[key] = counts.get(key, 0) + 1
    return units, rows, leakage_flavour, leakage_unit, (branches, counts)


results = {}
units = {}
branches = {}
failed = []
jobs = []

# cells and clock network, with pin directions from the judging corner's Liberty
judge_libs = dict(entry.partition("=")[::2] for entry in args.corner).get(args.judge) or args.corner[0].partition("=")[2]
netlist = Netlist(args.netlist, [lib for lib in judge_libs.split(",") if lib],
                  lambda message: sys.exit(f"idle_power: FAIL {message}"))
clock = Clock(netlist, lambda message: sys.exit(f"idle_power: FAIL {message}"))
reach = Reach(netlist, lambda name: OTHER if name == "port" else unit_row(name))

# a clock that stopped in the run draws what its simulated activity gives, not its rate
clocks = sdc_clocks(args.sdc)
stopped = {run: stopped_clocks(saif, args.scope, clocks) for run, saif in (("workload", args.workload), ("idle", args.idle))}
notes = [f"{names[run]}: {clock} stopped, {count} toggles against {expected:,.0f} at its rate; its activity comes from the run"
         for run in stopped for clock, (count, expected) in stopped[run].items()]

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
                   POWER_SCOPE=args.scope, POWER_REPORT=report, POWER_STOPPED=" ".join(stopped[run]))
        log = os.path.join(args.out, f"{corner}_{run}.log")
        running = [job for job in jobs if job[5].poll() is None]
        if len(running) >= args.jobs:
            running[0][5].wait()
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
    instances = read_instances(report + ".instances", lambda message: sys.exit(f"idle_power: FAIL {message}"))
    masters = read_masters(report + ".masters", instances)
    units[(corner, run)] = tables(instances, masters, clock, reach)
    if corner == args.judge:
        branches[run] = units[(corner, run)][4]

    # every share of a cell lands in exactly one row, so the rows add up to the report's standard cells
    rows_total = sum(units[(corner, run)][1].values())
    if abs(rows_total - (total - macro) * 1e3) > args.row_tolerance:
        failed.append(f"{corner} {run}: budget rows add up to {rows_total:.4f} mW, "
                      f"the standard cells draw {(total - macro) * 1e3:.4f} mW")

lines = [f"corner  {'run':<{width}} total mW  SRAM mW  standard cells mW  annotated"]
for (corner, run), (total, macro, cells, share) in results.items():
    lines.append(f"{corner:<7} {names[run]:<{width}} {total * 1e3:8.3f} {macro * 1e3:8.3f} {cells * 1e3:18.3f}  {share:8.1%}")
lines += notes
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

# decoder cycle limit: the decoder row's budget over the decoder's power while its engine runs
if args.idle_log:
    found = re.findall(r"^FIGURE decoder_cycles (\d+)$", open(args.idle_log).read(), re.M)
else:
    found = [str(max(expected))]
if not found or int(found[-1]) <= 0:
    failed.append(f"no decoder cycles in {args.idle_log or args.status_beats}")
elif (args.judge, "idle") in units:
    cycles = int(found[-1])
    row, budget = BUDGET[3]
    power = units[(args.judge, "idle")][1].get(row, 0.0)
    running = power * args.symbol_cycles / cycles
    limit = int(budget * args.symbol_cycles / running) if running > 0 else 0
    lines.append(f"decoder cycles a symbol at idle: {cycles} (worst symbol), limit {limit} "
                 f"from the decoder row ({budget} mW) at {running:.2f} mW while the engine runs")
    if cycles > limit:
        failed.append(f"decoder cycles {cycles} over the limit {limit}")

table = []
for corner in dict.fromkeys(c for c, _ in results):
    full, idle = units[(corner, "workload")], units[(corner, "idle")]
    table.append(f"power by unit at {corner}, mW (SRAM macros inside their units)")
    table.append(f"{'unit':<32} {names['workload']:>{width}} {names['idle']:>{width}}")
    for unit in sorted(full[0], key=lambda u: -full[0][u]):
        table.append(f"{unit:<32} {full[0][unit]:{width}.3f} {idle[0].get(unit, 0.0):{width}.3f}")
    table.append("")
    judged = corner == args.judge
    table.append(f"standard-cell power by budget row at {corner}, mW (aims at {args.judge})")
    table.append(f"{'row':<54} {names['workload']:>{width}} {names['idle']:>{width}} {'aim':>7}")
    for row, budget in BUDGET:
        aim = f"{budget:7.2f}" if budget is not None and judged else f"{'':>7}"
        table.append(f"{row:<54} {full[1][row]:{width}.3f} {idle[1][row]:{width}.3f} {aim}")
    aims = f"{sum(b for _, b in BUDGET if b is not None):7.2f}" if judged else f"{'':>7}"
    table.append(f"{'total':<54} {sum(full[1].values()):{width}.3f} {sum(idle[1].values()):{width}.3f} {aims}")
    allowance = args.limit / (1 - args.limit) * (sum(full[1].values()) - sum(idle[1].values()))
    table.append(f"{f'allowance, {args.limit:.2f} / {1 - args.limit:.2f} of full load less idle':<54} "
                 f"{'':>{width}} {allowance:{width}.3f}")
    table.append("")
    table.append(f"standard-cell leakage by threshold at {corner}, mW ({names['idle']} run)")
    for kind in sorted(idle[2], key=lambda k: -idle[2][k]):
        table.append(f"{kind:<32} {idle[2][kind]:9.4f}")
    table.append(f"standard-cell leakage by unit at {corner}, mW ({names['idle']} run)")
    for unit in sorted(idle[3], key=lambda u: -idle[3][u]):
        table.append(f"{unit:<32} {idle[3][unit]:9.4f}")
    table.append("")
if len(branches) == 2:
    (full, full_counts), (idle, _) = branches["workload"], branches["idle"]
    table.append(f"clock rows at {args.judge} by branch, mW: the tree below each gate, the OR or a port, the gates' "
                 "cells and the always-on registers")
    table.append(f"{'row':<43} {'branch':<40} {'cells':>6} {names['workload']:>{width}} {names['idle']:>{width}}")
    for key in sorted(full, key=lambda k: (k[0] != ROOT, -idle.get(k, 0.0))):
        table.append(f"{key[0]:<43} {key[1]:<40} {full_counts[key]:6d} {full[key]:{width}.3f} "
                     f"{idle.get(key, 0.0):{width}.3f}")
    table.append("")
else:
    failed.append(f"no clock row by branch at {args.judge}")
with open(os.path.join(args.out, "units.txt"), "w") as f:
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
