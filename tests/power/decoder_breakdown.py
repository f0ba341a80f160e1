"""Cells, flip-flops and power of the decoder by sub-block.

Every flip-flop and clock gate under u_ncp belongs to a sub-block by its register name.
A cell without a unit name is shared among the sub-blocks of the registers, gates, macros and
ports that its output reaches through logic, in proportion to its fan-out, and a clock buffer
among the sub-blocks of the registers that it clocks. Power comes from the per-instance reports
of the static timer at SS; without them only cells and flip-flops are counted.

Fails, with a non-zero exit, on a missing or unreadable input, on a decoder register that no
sub-block names, and when more than --unattributed of the decoder's power (or, without power
reports, of its cells) goes to no sub-block.
"""
import argparse
import os
import re
import sys
from collections import defaultdict

from fanout import BUFFERS, NONE, Netlist, Reach, is_named
from power_report import read_instances

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--lib", action="append", required=True, help="Liberty file, for pin directions")
parser.add_argument("--report", help="folder with SS_idle.rpt.instances and SS_workload.rpt.instances")
parser.add_argument("--runs", default="idle,workload", help="runs whose reports are read, idle first")
parser.add_argument("--engine-cycles", type=float, default=462, help="engine cycles a symbol in the idle run")
parser.add_argument("--symbol-us", type=float, default=50304 / 1228.8, help="symbol length in the idle run, us")
parser.add_argument("--unattributed", type=float, default=0.01, help="largest share that no sub-block takes")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"decoder_breakdown: FAIL {message}")


paths = [args.netlist] + args.lib
runs = args.runs.split(",")
if runs[0] != "idle":
    fail("--runs must begin with idle")
if args.report:
    paths += [os.path.join(args.report, f"SS_{run}.rpt.instances") for run in runs]
for path in paths:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty input {path}")


netlist = Netlist(args.netlist, args.lib, fail)
master_of, drives, loads = netlist.master_of, netlist.drives, netlist.loads
clock_pins, SEQUENTIAL = netlist.clock_pins, netlist.sequential


# sub-blocks by register name
ENGINE = [
    (r"g_post\[\d+\]\.column|\.post", "posterior columns"),
    (r"\.rm_(fm1|fm2|idx|sgn|written)", "check-message store"),
    (r"\.w_(fm1|fm2|idx|s)\b", "minimum search"),
    (r"\.(c_q|d_post)\b", "update"),
    (r"\.b_rot\b", "rotators"),
    (r"\.(a_data|b_msg)\b", "read multiplexers"),
    (r"\.(a_|b_|c_|d_|sched_|seq_|iter_|running|loading|done|converged|iterations|check_)", "control"),
    (r"\.syn_ok\b", "parity check"),
]
UNITS = [
    (r"^u_ncp\.u_engine\.(g_post\[\d+\]\.u_gate|u_\w+_gate)\.", "clock branches"),
    (r"^u_ncp\.u_(jobs|pq)\.u_gate\.", "clock branches"),
    (r"^u_ncp\.u_plc\.u_gate\.", "clock branches"),
    (r"^u_ncp\.u_plc\.", "PLC gather"),
    (r"^u_ncp\.u_(pq|jobs)\.", "pointer and job queues"),
    (r"^u_ncp\.u_(parser|reader)\.", "parser and reader"),
    (r"^u_ncp\.u_control\.", "control"),
]
ORDER = ["posterior columns", "check-message store", "minimum search", "update", "rotators",
         "read multiplexers", "parity check", "control", "PLC gather", "pointer and job queues",
         "parser and reader", "clock branches", "clock trunk, shared"]
OUTSIDE = "(outside the decoder)"


def group_of(name):
    if name == "port":
        return OUTSIDE
    if not name.startswith("u_ncp."):
        return OUTSIDE
    for pattern, group in UNITS:
        if re.search(pattern, name):
            return group
    if name.startswith("u_ncp.u_engine."):
        for pattern, group in ENGINE:
            if re.search(pattern, name):
                return group
    return NONE


def is_clock_cell(name, master):
    return name.startswith("clkbuf_") or master.startswith("ICG")


reach = Reach(netlist, group_of)


def clock_share(cell):
    total = defaultdict(float)
    count = 0
    stack, seen = [cell], {cell}
    while stack:
        top = stack.pop()
        for net in drives.get(top, ()):
            for sink, pin in loads.get(net, ()):
                master = master_of.get(sink, "")
                if sink == "port":
                    continue
                if pin in clock_pins.get(master, ()) and master in SEQUENTIAL:
                    group = group_of(sink)
                    total["clock branches" if group not in (OUTSIDE, NONE) else group] += 1
                    count += 1
                elif sink not in seen and (is_clock_cell(sink, master) or master.startswith(BUFFERS)):
                    seen.add(sink)
                    stack.append(sink)
                elif master.startswith("fakeram") or sink not in seen:
                    total[OUTSIDE] += 1
                    count += 1
    if total.get(OUTSIDE) and total.get("clock branches"):
        total["clock trunk, shared"] = total.pop("clock branches")
    return {g: w / count for g, w in total.items()} if count else {NONE: 1.0}


owner = {}
for name, master in master_of.items():
    if master.startswith("fakeram"):
        owner[name] = {OUTSIDE: 1.0}
    elif is_named(name) and group_of(name) != OUTSIDE:
        owner[name] = {group_of(name): 1.0}
    elif is_named(name):
        owner[name] = {OUTSIDE: 1.0}
    elif is_clock_cell(name, master):
        owner[name] = clock_share(name)
    else:
        owner[name] = None
for name in master_of:
    if owner[name] is None:
        owner[name] = reach(name)

unknown = sorted({re.sub(r"\[\d+\]", "[*]", n) for n, m in master_of.items()
                  if is_named(n) and group_of(n) == NONE})
if unknown:
    fail("decoder cells in no sub-block: " + ", ".join(unknown[:10]))

# cells and flip-flops by majority, power by share
power = {}
if args.report:
    for run in runs:
        power[run] = read_instances(os.path.join(args.report, f"SS_{run}.rpt.instances"), fail)
        missing = [n for n in master_of if n not in power[run]]
        if missing:
            fail(f"{len(missing)} cells without power in the {run} report, such as {missing[0]}")

rows = defaultdict(lambda: {"cells": 0, "flops": 0, "idle": [0.0, 0.0], "workload": [0.0, 0.0]})
for name, share in owner.items():
    group = max(share, key=share.get)
    master = master_of[name]
    row = rows[group]
    row["cells"] += 1
    if master in SEQUENTIAL and not master.startswith(("ICG", "fakeram")):
        row["flops"] += 1
    for run in power:
        internal, switching, leakage = power[run][name]
        for group_name, weight in share.items():
            rows[group_name][run][0] += weight * (internal + switching)
            rows[group_name][run][1] += weight * leakage

decoder = [g for g in ORDER + [NONE] if g in rows]
cells_total = sum(rows[g]["cells"] for g in decoder)
flops_total = sum(rows[g]["flops"] for g in decoder)
joules = args.symbol_us * 1e-6 / args.engine_cycles * 1e-3 * 1e12

lines = [f"decoder by sub-block, {args.netlist}"]
heads = ["cells", "flops"]
for run in power:
    heads += [f"{run[:4]} dyn", f"{run[:4]} leak"]
if power:
    heads.append("pJ/cycle")
    lines.append(f"power at SS, mW (dynamic is internal and switching); energy a cycle is the idle run's "
                 f"dynamic power over {args.engine_cycles:.0f} engine cycles in {args.symbol_us:.2f} us, pJ")
lines.append(f"{'sub-block':<24} " + " ".join(f"{h:>9}" for h in heads))


def row_line(label, row):
    fields = [f"{row['cells']:>9,}", f"{row['flops']:>9,}"]
    for run in power:
        fields += [f"{row[run][0]:>9.4f}", f"{row[run][1]:>9.4f}"]
    if power and label != "rest of the design":
        fields.append(f"{row['idle'][0] * joules:>9.2f}")
    return f"{label:<24} " + " ".join(fields)


total = {"cells": cells_total, "flops": flops_total,
         "idle": [sum(rows[g]["idle"][k] for g in decoder) for k in (0, 1)],
         "workload": [sum(rows[g]["workload"][k] for g in decoder) for k in (0, 1)]}
for group in decoder:
    lines.append(row_line(group, rows[group]))
lines.append(row_line("decoder", total))
if power:
    lines.append(row_line("rest of the design", rows[OUTSIDE]))
sums = total["idle"]

if power:
    lost = rows[NONE]["idle"][0] + rows[NONE]["idle"][1] if NONE in rows else 0.0
    share = lost / (sums[0] + sums[1]) if sums[0] + sums[1] else 1.0
    basis = "idle power"
else:
    share = rows[NONE]["cells"] / cells_total if NONE in rows and cells_total else 0.0
    basis = "cells"
lines.append(f"unattributed: {share:.2%} of the decoder's {basis} (limit {args.unattributed:.2%})")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if share > args.unattributed or cells_total == 0:
    fail(f"{share:.2%} of the decoder's {basis} is in no sub-block")
