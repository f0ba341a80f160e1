"""Cell models for a two-state, cycle-based simulation of a netlist.

Writes one Verilog module for each cell type that the netlist uses, from the
Liberty files' functions: an assign for each combinational output, an
edge-triggered register with non-blocking assignments for each ff group (with
its asynchronous clear and preset), and a latch for each integrated clock
gate (latch_posedge_precontrol). A cell type with no pins in the netlist and
none in Liberty (fill, tap and decap cells) gets an empty module. Any other
cell that cannot be modelled stops the script with a non-zero exit.
"""
import argparse
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeated")
parser.add_argument("--skip", action="append", default=[], help="cell type modelled elsewhere (a macro)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

netlist = open(args.netlist).read()
# instance lines: a cell type, an instance name, then its connections
used = {}
for m in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", netlist, re.M | re.S):
    cell, body = m.group(1), m.group(3)
    if cell in ("module", "input", "output", "wire", "inout", "assign", "reg"):
        continue
    used.setdefault(cell, False)
    if "." in body:
        used[cell] = True
used = {c: p for c, p in used.items() if c not in args.skip}
if not used:
    sys.exit("liberty_models: no cell instances found in the netlist")


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as f:
        return f.read()


def groups(text, kind):
    """Yield (name, body) of each top-level group 'kind (name) { ... }' in text."""
    for m in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", text):
        depth, i = 1, m.end()
        while depth:
            c = text[i]
            depth += (c == "{") - (c == "}")
            i += 1
        yield m.group(1), text[m.end():i - 1]


def attr(body, name):
    m = re.search(r"\b" + name + r"\s*:\s*\"?([^;\"]*)\"?\s*;", body)
    return m.group(1).strip() if m else None


def expr(text):
    """A Liberty boolean function as a Verilog expression."""
    if re.search(r"'", text):
        raise ValueError(f"postfix negation not handled: {text}")
    out = text.replace("*", " & ").replace("+", " | ")
    out = re.sub(r"\b([01])\b", r"1'b\1", out)
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z(!]", re.sub(r"\s*[&|^]\s*", "&", out)):
        raise ValueError(f"implicit AND not handled: {text}")
    return out


cells = {}
for path in args.lib:
    text = read(path)
    for name, body in groups(text, "cell"):
        if name in used and name not in cells:
            cells[name] = body

models = []
for cell in sorted(used):
    if cell not in cells:
        if used[cell]:
            sys.exit(f"liberty_models: {cell} has pins in the netlist and no Liberty cell")
        models.append(f"module {cell} ();\nendmodule\n")
        continue
    body = cells[cell]
    pins = []
    for pname, pbody in groups(body, "pin"):
        if attr(pbody, "direction") in ("input", "output"):
            pins.append((pname, attr(pbody, "direction"), pbody))
    ports = ", ".join(p for p, _, _ in pins)
    lines = [f"module {cell} ({ports});"]
    for pname, direction, _ in pins:
        lines.append(f"  {'input' if direction == 'input' else 'output'} {pname};")
    ff = list(groups(body, "ff"))
    gating = attr(body, "clock_gating_integrated_cell")
    try:
        if ff:
            (names, fbody), = ff
            iq, iqn = [n.strip() for n in names.split(",")]
            clk, nxt = attr(fbody, "clocked_on"), attr(fbody, "next_state")
            clr, pre = attr(fbody, "clear"), attr(fbody, "preset")
            lines.append(f"  reg {iq};")
            lines.append(f"  wire {iqn} = ~{iq};")
            events = [f"posedge ({expr(clk)})"]
            if clr:
                lines.append(f"  wire clear_ = {expr(clr)};")
                events.append("posedge clear_")
            if pre:
                lines.append(f"  wire preset_ = {expr(pre)};")
                events.append("posedge preset_")
            both = attr(fbody, "clear_preset_var1")
            lines.append(f"  always @({' or '.join(events)})")
            chain = []
            if clr and pre:
                chain.append(f"if (clear_ && preset_) {iq} <= 1'b{1 if both == 'H' else 0};")
            if clr:
                chain.append(f"if (clear_) {iq} <= 1'b0;")
            if pre:
                chain.append(f"if (preset_) {iq} <= 1'b1;")
            chain.append(f"{iq} <= {expr(nxt)};")
            lines.append("    " + "\n    else ".join(chain))
        elif gating:
            if gating != "latch_posedge_precontrol":
                raise ValueError(f"clock gate kind {gating}")
            clk = next(p for p, _, pb in pins if attr(pb, "clock_gate_clock_pin") == "true")
            enables = [p for p, _, pb in pins if attr(pb, "clock_gate_enable_pin") == "true"
                       or attr(pb, "clock_gate_test_pin") == "true"]
            out = next(p for p, _, pb in pins if attr(pb, "clock_gate_out_pin") == "true")
            lines.append("  reg IQ;")
            lines.append(f"  always @(*) if (!{clk}) IQ <= {' | '.join(enables)};")
            lines.append(f"  assign {out} = {clk} & IQ;")
        for pname, direction, pbody in pins:
            if direction != "output" or gating:
                continue
            function = attr(pbody, "function")
            if function is None:
                raise ValueError(f"output {pname} has no function")
            lines.append(f"  assign {pname} = {expr(function)};")
    except (ValueError, StopIteration) as fault:
        sys.exit(f"liberty_models: {cell}: {fault}")
    lines.append("endmodule\n")
    models.append("\n".join(lines))

with open(args.out, "w") as out:
    out.write("// Generated by tests/gate/liberty_models.py from the kit's Liberty files; do not edit.\n")
    out.write("\n".join(models))
print(f"{len(models)} cell models for {args.netlist} in {args.out}")
