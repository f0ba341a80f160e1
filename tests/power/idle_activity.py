"""What draws standard-cell power at idle, net by net.

Takes the per-instance power reports that idle_power.py leaves (internal and
switching power of each cell, the switching power being that of the net it
drives), the idle run's activity, the connections, routed lengths and clock
arrivals that idle_nets.tcl writes from the routed database, and the final
netlist, from which each cell gets its budget row as in the idle-power check.
Writes the idle power by cell class and budget row, the nets behind the row of
other units and repair buffers with the register or port that each comes
from, and the free clock buffer by buffer, from the clock OR to the gates and
registers.

Fails, with a non-zero exit, on a missing, empty or unreadable input.
"""
import argparse
import os
import re
import sys
from collections import defaultdict

from budget import BUDGET, OTHER, Clock, budget_shares, unit_row
from fanout import Netlist, Reach
from power_report import read_instances

parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True, help="folder with pins.tsv, nets.tsv and arrivals.tsv")
parser.add_argument("--report", required=True, help="folder of idle_power.py's reports")
parser.add_argument("--saif", required=True, help="activity file of the idle run")
parser.add_argument("--netlist", required=True, help="the final netlist, for the budget rows")
parser.add_argument("--lib", action="append", required=True, help="Liberty of the judging corner; repeated")
parser.add_argument("--scope", required=True, help="the design's instance path in the activity file")
parser.add_argument("--corner", default="SS")
parser.add_argument("--period", type=float, default=813.8, help="clk_pll period, ps")
parser.add_argument("--root", default="u_clk.u_rx_or.u_cell", help="the clock OR")
parser.add_argument("--long-wire", type=float, default=30.0,
                    help="least routed length, um, at which a single-load buffer counts as driving a wire")
parser.add_argument("--top", type=int, default=30)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"idle_activity: FAIL {message}")


inputs = {
    "pins": os.path.join(args.layout, "pins.tsv"),
    "nets": os.path.join(args.layout, "nets.tsv"),
    "arrivals": os.path.join(args.layout, "arrivals.tsv"),
    "saif": args.saif,
    "netlist": args.netlist,
}
for run in ("idle", "workload"):
    for kind in ("instances", "masters"):
        inputs[f"{run}_{kind}"] = os.path.join(args.report, f"{args.corner}_{run}.rpt.{kind}")
for path in inputs.values():
    if not os.path.isfile(path) or not os.access(path, os.R_OK) or os.path.getsize(path) == 0:
        fail(f"missing or empty input {path}")


def plain(name):
    return name.replace("\\", "")


# cell power, mW
power = {run: read_instances(inputs[f"{run}_instances"], fail) for run in ("idle", "workload")}
masters = {}
for line in open(inputs["idle_masters"]):
    parts = line.split()
    if len(parts) != 2:
        fail(f"unreadable line in {inputs['idle_masters']}: {line.strip()}")
    masters[plain(parts[0])] = parts[1]


def dynamic(run, name):
    internal, switching, _ = power[run].get(name, (0.0, 0.0, 0.0))
    return internal + switching


# connections
drivers = {}
loads = defaultdict(list)
inputs_of = defaultdict(list)
outputs_of = defaultdict(list)
pin_master = {}
for line in open(inputs["pins"]):
    parts = line.rstrip("\n").split("\t")
    if len(parts) != 5 or parts[3] not in ("in", "out"):
        fail(f"unreadable line in {inputs['pins']}: {line.strip()}")
    inst, master, pin, direction, net = plain(parts[0]), parts[1], parts[2], parts[3], plain(parts[4])
    pin_master[inst] = master
    if direction == "out":
        drivers[net] = (inst, pin)
        outputs_of[inst].append(net)
    else:
        loads[net].append((inst, pin))
        inputs_of[inst].append((pin, net))
if not drivers:
    fail(f"no drivers in {inputs['pins']}")

length = {}
for line in open(inputs["nets"]):
    parts = line.rstrip("\n").split("\t")
    try:
        length[plain(parts[0])] = float(parts[1])
    except (IndexError, ValueError):
        fail(f"unreadable line in {inputs['nets']}: {line.strip()}")

arrival, slack = {}, {}
for line in open(inputs["arrivals"]):
    parts = line.rstrip("\n").split("\t")
    if len(parts) != 4:
        fail(f"unreadable line in {inputs['arrivals']}: {line.strip()}")
    for values, text in ((arrival, parts[1]), (slack, parts[3])):
        try:
            value = float(text)
        except ValueError:
            continue
        if abs(value) < 1e6:
            values[plain(parts[0])] = value


# toggles of each net in the idle run, from the nets directly under the scope
def read_saif(path, scope):
    want = scope.split("/")
    path_now, depth_of, toggles = [], [], {}
    duration = None
    depth = 0
    in_scope_nets = False
    net_line = re.compile(r"^\s*\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\).*\(TC (\d+)\)")
    for line in open(path):
        stripped = line.strip()
        if duration is None and stripped.startswith("(DURATION"):
            duration = float(stripped.split()[1].rstrip(")"))
        if stripped.startswith("(INSTANCE"):
            path_now.append(stripped.split()[1])
            depth_of.append(depth)
        elif in_scope_nets:
            m = net_line.match(line)
            if m:
                toggles[plain(m.group(1))] = (int(m.group(4)), int(m.group(3)))
        if stripped == "(NET":
            in_scope_nets = path_now == want
        depth += line.count("(") - line.count(")")
        while depth_of and depth <= depth_of[-1]:
            if path_now == want:
                in_scope_nets = False
            path_now.pop()
            depth_of.pop()
    if duration is None or not toggles:
        fail(f"no duration or no nets under {scope} in {path}")
    return duration, toggles


duration, toggles = read_saif(args.saif, args.scope)
cycles = duration / (args.period * 1000.0)


def rate(net):
    count = toggles.get(net)
    return None if count is None else count[0] / cycles


# classes and units
CLOCK_NAME = re.compile(r"^(clkbuf_|sram_clock_|u_clk\.)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
BUFFER_LIKE = re.compile(r"^(BUF|HB|INV|CKINV)")


def cell_class(name, master):
    if master.startswith("ICG") or CLOCK_NAME.match(name):
        return "clock network"
    for pattern, label in ((r"^hold\d", "hold repair"), (r"^(rebuffer|remap)\d", "setup repair"),
                           (r"^load_slew\d", "slew repair"), (r"^(input|output)\d", "port buffers")):
        if re.match(pattern, name):
            return label
    if SEQUENTIAL.match(master):
        return "registers" if not master.startswith("fakeram") else "SRAM"
    return "synthesized logic"


# budget rows as the idle-power check gives them
netlist = Netlist(args.netlist, args.lib, fail)
row_reach = Reach(netlist, lambda name: OTHER if name == "port" else unit_row(name))
clock = Clock(netlist, fail)
ROW_NAMES = {row: label for row, label in zip((row for row, _ in BUDGET),
                                               ("leakage", "clock", "gated", "decoder", "writer", "other"))}


def row_shares(name):
    return budget_shares(name, clock, row_reach)


def unit_of(name):
    levels = name.split(".")
    unit = ".".join(levels[:2]) if len(levels) > 2 else levels[0] if len(levels) == 2 else "(top level)"
    return re.sub(r"\[\d+\]", "[*]", unit)


def is_named(name):
    return "." in name and not re.match(r"^(clkbuf_|hold|rebuffer|remap|load_slew|input|output)\d*", name)


# units whose registers, gates or macros a cell's output reaches through logic
sink_units = {}
visiting = set()


def reach(inst):
    stack = [inst]
    while stack:
        top = stack[-1]
        if top in sink_units:
            stack.pop()
            continue
        pending, found = [], set()
        for net in outputs_of.get(top, ()):
            for sink, _ in loads.get(net, ()):
                master = pin_master.get(sink, "")
                if master == "port":
                    found.add("port")
                elif SEQUENTIAL.match(master) or (is_named(sink) and not BUFFER_LIKE.match(master)):
                    found.add(unit_of(sink))
                elif sink in sink_units:
                    found |= sink_units[sink]
                elif sink != top:
                    pending.append(sink)
        if any(p not in sink_units for p in pending) and top not in visiting:
            visiting.add(top)
            stack.extend(p for p in pending if p not in sink_units and p not in visiting)
            continue
        for p in pending:
            found |= sink_units.get(p, set())
        sink_units[top] = frozenset(found)
        visiting.discard(top)
        stack.pop()
    return sink_units[inst]


def unit_label(units):
    units = sorted(units)
    if not units:
        return "(none)"
    if len(units) <= 2:
        return "+".join(units)
    return f"{len(units)} units"


def owner(name):
    if is_named(name) and not CLOCK_NAME.match(name):
        return unit_of(name)
    return unit_label(reach(name))


# source of a net: walk back through buffers and inverters to a register, port, gate or logic
def register_signal(name):
    return re.sub(r"\$_\w+_$", "", name)


def source_of(net, limit=4000):
    inverted = False
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        inst, pin = drivers[net]
        master = pin_master.get(inst, "")
        ins = inputs_of.get(inst, [])
        if BUFFER_LIKE.match(master) and len(ins) == 1:
            inverted ^= master.startswith(("INV", "CKINV"))
            net = ins[0][1]
            continue
        if master == "port":
            return f"port {inst}", "port"
        if master.startswith("ICG"):
            return f"gated clock {re.sub(r'.u_cell$', '', inst)}", "gate"
        if SEQUENTIAL.match(master):
            if master.startswith("fakeram"):
                return f"{inst}/{pin}", "SRAM"
            suffix = "~" if (pin == "QN") != inverted else ""
            return register_signal(inst) + suffix, "register"
        if CLOCK_NAME.match(inst):
            return re.sub(r".u_cell$", "", inst), "clock unit"
        return logic_sources(inst, limit), "logic"
    return f"port {net}", "port"


def logic_sources(inst, limit):
    groups = defaultdict(int)
    queue, seen = [inst], {inst}
    while queue and len(seen) < limit:
        cell = queue.pop()
        for _, net in inputs_of.get(cell, ()):
            if net not in drivers:
                continue
            source, pin = drivers[net]
            master = pin_master.get(source, "")
            if master == "port":
                groups["port " + signal_group(source)] += 1
            elif SEQUENTIAL.match(master) or CLOCK_NAME.match(source):
                groups[re.sub(r"\[\d+\]", "[*]", register_signal(source))] += 1
            elif source not in seen:
                seen.add(source)
                queue.append(source)
    ranked = sorted(groups, key=lambda g: -groups[g])
    text = ", ".join(ranked[:3]) + (f" and {len(ranked) - 3} more" if len(ranked) > 3 else "")
    return f"logic of {text}" if text else "logic of constants"


def signal_group(signal):
    return re.sub(r"\[\d+\]", "[*]", signal)


# cells with the power they draw
cells = []
for name, (internal, switching, leakage) in power["idle"].items():
    master = masters.get(name)
    if master is None:
        fail(f"no master for {name}")
    if master.startswith("fakeram"):
        continue
    cells.append(name)

lines = []
scale = f"{args.corner}, mW, internal and switching power (leakage left out)"
lines.append(f"idle run: {duration / 1e9:.3f} us, {cycles:.0f} clk_pll cycles; toggle rates are "
             "transitions per clk_pll cycle (a clock has 2)")
lines.append("")

# by class and budget row
table = defaultdict(lambda: [0.0, 0.0, 0])
for name in cells:
    master = masters[name]
    for budget, share in row_shares(name).items():
        row = table[(cell_class(name, master), ROW_NAMES[budget])]
        row[0] += share * dynamic("idle", name)
        row[1] += share * dynamic("workload", name)
        row[2] += 1
lines.append(f"idle power by cell class and budget row at {scale}; a cell shared by fan-out counts in each "
             "row it serves, with its share of the power")
lines.append(f"{'class':<20} {'row':<9} {'cells':>7} {'workload':>9} {'idle':>8}")
for key in sorted(table, key=lambda k: -table[k][0]):
    idle, full, count = table[key]
    lines.append(f"{key[0]:<20} {key[1]:<9} {count:7d} {full:9.3f} {idle:8.3f}")
lines.append(f"{'total':<30} {len(cells):7d} "
             f"{sum(r[1] for r in table.values()):9.3f} {sum(r[0] for r in table.values()):8.3f}")
lines.append("")

# the row of other units and repair buffers, by class and by the unit that a cell serves; a cell
# shared by fan-out brings its share of this row
other_share = {n: row_shares(n).get(OTHER, 0.0) for n in cells}
others = [n for n in cells if other_share[n] > 0 and dynamic("idle", n) > 0]


def other_power(run, name):
    return other_share[name] * dynamic(run, name)


by_unit = defaultdict(lambda: [0.0, 0.0, 0])
for name in others:
    key = (owner(name), cell_class(name, masters[name]))
    by_unit[key][0] += other_power("idle", name)
    by_unit[key][1] += other_power("workload", name)
    by_unit[key][2] += 1
lines.append(f"row of other units and repair buffers by the unit served (the unit of a named cell, else "
             f"the units whose registers its output reaches) at {scale}, rows of 0.001 mW or more")
lines.append(f"{'unit served':<40} {'class':<20} {'cells':>6} {'workload':>9} {'idle':>8}")
rest = [0.0, 0.0, 0]
for key in sorted(by_unit, key=lambda k: -by_unit[k][0]):
    idle, full, count = by_unit[key]
    if idle < 0.001:
        rest = [rest[0] + idle, rest[1] + full, rest[2] + count]
        continue
    lines.append(f"{key[0]:<40} {key[1]:<20} {count:6d} {full:9.3f} {idle:8.3f}")
lines.append(f"{'smaller rows':<61} {rest[2]:6d} {rest[1]:9.3f} {rest[0]:8.3f}")
lines.append(f"{'row total':<61} {sum(r[2] for r in by_unit.values()):6d} "
             f"{sum(r[1] for r in by_unit.values()):9.3f} {sum(r[0] for r in by_unit.values()):8.3f}")
lines.append("")

def net_of(name):
    outs = outputs_of.get(name, [])
    return outs[0] if outs else None


# the same row by the signal that its toggling nets carry
by_signal = defaultdict(lambda: [0.0, 0, set(), 0.0, set(), None])
sources = {}
for name in others:
    net = net_of(name)
    if net is None:
        continue
    signal, kind = source_of(net)
    sources[name] = (signal, kind)
    row = by_signal[(signal_group(signal), kind)]
    row[0] += other_power("idle", name)
    row[1] += 1
    row[2].add(cell_class(name, masters[name]))
    row[3] = max(row[3], rate(net) or 0.0)
    row[4] |= reach(name) if not is_named(name) else {unit_of(name)}
lines.append(f"row of other units and repair buffers by source signal (bits merged), at {scale}, "
             f"top {args.top}")
lines.append(f"{'source':<60} {'kind':<9} {'cells':>6} {'idle':>8} {'rate':>7}  classes; units served")
for key in sorted(by_signal, key=lambda k: -by_signal[k][0])[:args.top]:
    idle, count, classes, top_rate, units, _ = by_signal[key]
    lines.append(f"{key[0][:60]:<60} {key[1]:<9} {count:6d} {idle:8.4f} {top_rate:7.4f}  "
                 f"{', '.join(sorted(classes))}; {unit_label(units)}")
lines.append("")

# the largest single drivers in the row
lines.append(f"largest drivers in the row of other units and repair buffers, at {scale}, top {args.top}")
lines.append(f"{'driver':<34} {'cell':<22} {'fanout':>6} {'wire um':>8} {'rate':>7} {'idle':>8}  source; units served")
for name in sorted(others, key=lambda n: -other_power("idle", n))[:args.top]:
    net = net_of(name)
    signal, kind = sources.get(name, ("", ""))
    lines.append(f"{name[:34]:<34} {masters[name]:<22} {len(loads.get(net, [])):6d} "
                 f"{length.get(net, 0.0):8.1f} {rate(net) or 0.0:7.4f} {other_power('idle', name):8.4f}  "
                 f"{signal[:70]}; {unit_label(reach(name)) if not is_named(name) else unit_of(name)}")
lines.append("")

# free clock, buffer by buffer
root_nets = outputs_of.get(args.root)
if not root_nets:
    fail(f"no clock OR {args.root} in {inputs['pins']}")


def clock_walk(net, stage=1, path=()):
    """Buffers below a net, each with its stage and the sinks it ends at."""
    rows, sinks = [], []
    for inst, pin in loads.get(net, []):
        master = pin_master.get(inst, "")
        if BUFFER_LIKE.match(master) and CLOCK_NAME.match(inst):
            below, ends = clock_walk(net_of(inst), stage + 1, path + (inst,))
            rows.append((stage, inst, net, below, ends))
            rows.extend(below)
            sinks.extend(ends)
        else:
            sinks.append((inst, pin, path))
    return rows, sinks


def walk_rows(net):
    rows, sinks = clock_walk(net)
    return [(stage, inst, ends) for stage, inst, _, below, ends in rows], sinks


def buffer_role(inst):
    net = net_of(inst)
    count = len(loads.get(net, []))
    if count >= 2:
        return "fanout"
    if length.get(net, 0.0) >= args.long_wire:
        return "wire"
    return "delay only"


def sink_kind(inst, pin):
    master = pin_master.get(inst, "")
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("fakeram"):
        return "SRAM"
    if SEQUENTIAL.match(master):
        return "register"
    if BUFFER_LIKE.match(master):
        return "buffer"
    return "other"


def defaultdict_count(items):
    counts = defaultdict(int)
    for item in items:
        counts[item] += 1
    return counts


def sink_group(inst, pin):
    kind = sink_kind(inst, pin)
    if kind != "gate":
        return f"{kind}s"
    for prefix, group in (("u_clk.", "root gates"), ("u_ncp.u_engine.", "engine gates"),
                          ("u_ncp.", "decoder queue gates"), ("u_buf[", "bank gates"),
                          ("u_writer.", "writer gates")):
        if inst.startswith(prefix):
            return group
    return "unit gates"


def clock_table(title, start_net, start_name):
    rows, sinks = walk_rows(start_net)
    out = [title]
    out.append(f"{'stage':>5}  {'buffer':<30} {'cell':<20} {'loads':>5} {'wire um':>8} {'in ps':>7} "
               f"{'out ps':>7} {'idle mW':>8}  role; loads")
    driver_net = start_net
    out.append(f"{0:5d}  {start_name[:30]:<30} {pin_master.get(drivers[start_net][0], 'port') if start_net in drivers else 'port':<20} "
               f"{len(loads.get(driver_net, [])):5d} {length.get(driver_net, 0.0):8.1f} {'':>7} "
               f"{arrival.get(start_name + '/Y', arrival.get(start_name + '/GCLK', float('nan'))):7.1f} "
               f"{dynamic('idle', start_name):8.4f}  root")
    total = 0.0
    counts = defaultdict(int)
    shares = defaultdict(float)
    served = defaultdict(lambda: [0, 0.0])
    for stage, inst, ends in rows:
        groups = sorted({sink_group(e, p) for e, p, _ in ends})
        key = groups[0] if len(groups) == 1 else "shared"
        served[key][0] += 1
        served[key][1] += dynamic("idle", inst)
        net = net_of(inst)
        kinds = defaultdict(int)
        for sink, pin in loads.get(net, []):
            kinds[sink_kind(sink, pin)] += 1
        role = buffer_role(inst)
        counts[role] += 1
        idle = dynamic("idle", inst)
        shares[role] += idle
        total += idle
        out.append(f"{stage:5d}  {inst[:30]:<30} {pin_master[inst]:<20} {len(loads.get(net, [])):5d} "
                   f"{length.get(net, 0.0):8.1f} {arrival.get(inst + '/A', float('nan')):7.1f} "
                   f"{arrival.get(inst + '/Y', float('nan')):7.1f} {idle:8.4f}  {role}; "
                   + ", ".join(f"{n} {k}" for k, n in sorted(kinds.items()))
                   + "; serves " + ", ".join(f"{n} {g}" for g, n in sorted(
                       defaultdict_count(sink_group(e, p) for e, p, _ in ends).items())))
    out.append(f"buffers {len(rows)}, {total:.4f} mW at idle: "
               + ", ".join(f"{counts[r]} {r} {shares[r]:.4f} mW" for r in sorted(counts)))
    movable, moved = [], 0.0
    for stage, inst, ends in rows:
        if len(ends) == 1 and sink_kind(ends[0][0], ends[0][1]) == "gate":
            gated = net_of(ends[0][0])
            movable.append(inst)
            moved += dynamic("idle", inst) * (rate(gated) or 0.0) / 2
    if movable:
        out.append(f"buffers on a path to one gate alone, which could stand below that gate: {len(movable)}, "
                   f"{sum(dynamic('idle', b) for b in movable):.4f} mW at idle, "
                   f"{moved:.4f} mW if clocked only while their gate is open")
    out.append("buffers by the sinks they serve alone: " + ", ".join(
        f"{g} {n} buffers {p:.4f} mW" for g, (n, p) in sorted(served.items(), key=lambda i: -i[1][1])))
    out.append("")
    return out, rows, sinks


free_lines, free_rows, free_sinks = clock_table(
    f"free clock from {args.root} at {args.corner}: each buffer's stage below the OR, cell, loads, routed "
    f"length of the net it drives, clock arrival at its input and output, and idle power",
    root_nets[0], args.root)
lines.extend(free_lines)
lines.append("sinks of the free clock: arrival at the clock pin, buffers in between, and for a gate the share "
             "of idle cycles in which it is open, the idle power of its own cell and of the tree below it, "
             "and the setup slack of its enable, ps")
lines.append(f"{'sink':<52} {'kind':<9} {'arrival ps':>10} {'stages':>6} {'open':>6} {'gate mW':>8} "
             f"{'tree mW':>8} {'ENA slack':>9}  last buffer")
for inst, pin, path in sorted(free_sinks, key=lambda s: (sink_kind(s[0], s[1]), s[0])):
    name = f"{inst}/{pin}"
    is_gate = sink_kind(inst, pin) == "gate"
    gated = net_of(inst) if is_gate else None
    opened = f"{rate(gated) / 2:6.3f}" if gated and rate(gated) is not None else f"{'':>6}"
    tree = f"{sum(dynamic('idle', b) for _, b, _ in walk_rows(gated)[0]):8.4f}" if gated else f"{'':>8}"
    lines.append(f"{name[:52]:<52} {sink_kind(inst, pin):<9} {arrival.get(name, float('nan')):10.1f} "
                 f"{len(path):6d} {opened} {dynamic('idle', inst):8.4f} {tree} "
                 f"{slack.get(inst + '/ENA', float('nan')):9.1f}  {path[-1] if path else '(OR)'}")
lines.append("")
gates = sum(1 for inst, pin, _ in free_sinks if sink_kind(inst, pin) == "gate")
registers = sum(1 for inst, pin, _ in free_sinks if sink_kind(inst, pin) == "register")
lines.append(f"free clock: {len(free_rows)} buffers, {gates} gates, {registers} registers, "
             f"{len(free_sinks) - gates - registers} other sinks")
lines.append("")

for port, gate in (("clk_pll", "u_clk.u_pll_gate.u_cell"), ("clk_cnv", "u_clk.u_cnv_gate.u_cell")):
    if port not in loads:
        fail(f"no clock port {port} in {inputs['pins']}")
    trunk, _, _ = clock_table(f"{port} trunk, port to the source gate {gate}, at {args.corner}", port, port)
    lines.extend(trunk)

os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "activity.txt"), "w") as f:
    f.write("\n".join(lines) + "\n")
with open(os.path.join(args.out, "cells.tsv"), "w") as f:
    f.write("cell\tmaster\tclass\trow\tunit served\tnet\tfanout\twire um\trate\tidle mW\tworkload mW\tsource\n")
    for name in sorted(others, key=lambda n: -dynamic("idle", n)):
        net = net_of(name) or ""
        f.write(f"{name}\t{masters[name]}\t{cell_class(name, masters[name])}\tother\t{owner(name)}\t{net}\t"
                f"{len(loads.get(net, []))}\t{length.get(net, 0.0):.1f}\t{rate(net) or 0.0:.5f}\t"
                f"{dynamic('idle', name):.7f}\t{dynamic('workload', name):.7f}\t{sources.get(name, ('', ''))[0]}\n")
print("\n".join(lines))
