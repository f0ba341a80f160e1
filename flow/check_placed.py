#!/usr/bin/env python3
import argparse
import copy
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan as plan  # noqa: E402

UTILIZATION_TOLERANCE = 0.015
ASPECT_TOLERANCE = 0.01
CHAIN_SPREAD = 0.02
SCAN_EN_MAX_FANOUT = 100
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)\w*_ASAP7")
SCAN_CELL = re.compile(r"^SDFHx\d_ASAP7")


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self):
        self.dbu = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}


def statements(lines):
    text = []
    for line in lines:
        # section ends carry no semicolon
        if not text and line.strip().startswith("END "):
            yield line.strip()
            continue
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = Design()
    section = None
    lines = Path(path).read_text().splitlines()
    for statement in statements(lines):
        words = statement.split()
        if not words:
            continue
        head = words[0]
        if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = head
            continue
        if head == "END":
            section = None
            continue
        if section is None:
            if head == "UNITS":
                design.dbu = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", statement)]
                design.die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif head == "ROW":
                design.rows.append(
                    {"name": words[1], "x": int(words[3]), "y": int(words[4]),
                     "count": int(words[7]), "step": int(words[11])}
                )
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            design.components[unescape(words[1])] = {
                "master": words[2],
                "status": match.group(1) if match else "UNPLACED",
                "x": int(match.group(2)) if match else None,
                "y": int(match.group(3)) if match else None,
                "orient": match.group(4) if match else None,
            }
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
            design.pins[unescape(words[1])] = {
                "net": unescape(re.search(r"\+ NET (\S+)", statement).group(1)),
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
            }
        elif section == "NETS":
            body = statement.split("+")[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
            design.nets[unescape(words[1])] = [(unescape(inst), pin) for inst, pin in connections]
    return design


def read_make_vars(*paths):
    values = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


class Report:
    def __init__(self, quiet=False):
        self.items = []
        self.quiet = quiet

    def item(self, name, ok, detail):
        self.items.append((name, ok))
        if not self.quiet:
            print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")

    def failed(self):
        return [name for name, ok in self.items if not ok]


def macro_boxes(design, sizes):
    boxes = {}
    width, height = sizes[plan.MACRO_MASTER]
    for name, comp in design.components.items():
        if comp["master"] != plan.MACRO_MASTER:
            continue
        x, y = comp["x"] / design.dbu, comp["y"] / design.dbu
        boxes[name] = (x, y, x + width, y + height, comp["orient"], comp["status"])
    return boxes


def cell_area(design, sizes):
    area = 0.0
    for comp in design.components.values():
        master = comp["master"]
        if master == plan.MACRO_MASTER or master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        area += width * height
    return area


def check_core(report, floorplan_def, core, sizes):
    x0, y0, x1, y1 = core
    width, height = x1 - x0, y1 - y0
    macros = macro_boxes(floorplan_def, sizes)
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in macros.values())
    utilization = (cell_area(floorplan_def, sizes) + macro_area) / (width * height)
    report.item(
        "utilization at the floorplan",
        utilization <= plan.UTILIZATION + UTILIZATION_TOLERANCE,
        f"{100 * utilization:.1f}% of the core, at most the target {100 * plan.UTILIZATION:.0f}% "
        f"and {100 * UTILIZATION_TOLERANCE:.1f} points",
    )
    frozen_width, frozen_height = plan.FROZEN_CORE_UM
    report.item(
        "frozen core",
        abs(width - frozen_width) < 0.001 and abs(height - frozen_height) < 0.001,
        f"{width:.2f} x {height:.2f} um, frozen at {frozen_width} x {frozen_height} um",
    )
    aspect = height / width
    report.item(
        "core aspect",
        abs(aspect - plan.ASPECT) <= ASPECT_TOLERANCE,
        f"{width:.2f} x {height:.2f} um, height over width {aspect:.3f}, target {plan.ASPECT}",
    )


def check_macros(report, design, core, sizes):
    x0, y0, x1, y1 = core
    macros = macro_boxes(design, sizes)
    roles = {}
    for name, box in macros.items():
        role = plan.macro_role(name)
        if role:
            roles[role] = (name, box)
    expected = plan.NORTH_ROW + plan.SOUTH_ROW
    missing = [role for role in expected if role not in roles]
    report.item(
        "SRAM count",
        not missing and len(macros) == len(expected),
        f"{len(macros)} found, {len(expected)} expected" + (f", missing {missing}" if missing else ""),
    )
    if missing:
        return

    problems = []
    for row, names, edge in (("north", plan.NORTH_ROW, "top"), ("south", plan.SOUTH_ROW, "bottom")):
        orient = DEF_ORIENT[plan.ORIENTATION[row]]
        previous = x0
        for role in names:
            name, (bx0, by0, bx1, by1, borient, status) = roles[role]
            if borient != orient:
                problems.append(f"{role} is {borient}, not {orient}")
            if status not in ("FIXED", "FIRM"):
                problems.append(f"{role} is {status}")
            # the macro placer aligns the pins to the M4 tracks, which may lift a row by less than a site row
            flush = abs(by1 - y1) < plan.ROW_UM if edge == "top" else abs(by0 - y0) < plan.ROW_UM
            if not flush:
                problems.append(f"{role} is off the {row} edge")
            channel = bx0 - previous
            if channel < plan.MIN_CHANNEL_UM:
                problems.append(f"{role} has a channel of {channel:.2f} um to its west")
            previous = bx1
        if previous > x1 + 0.01:
            problems.append(f"{row} row ends past the core")
    north_bottom = min(roles[role][1][1] for role in plan.NORTH_ROW)
    south_top = max(roles[role][1][3] for role in plan.SOUTH_ROW)
    corridor = north_bottom - south_top
    if corridor <= 0:
        problems.append("no corridor between the rows")
    report.item(
        "SRAM rows and orientation",
        not problems,
        "; ".join(problems) if problems else
        f"north {', '.join(plan.NORTH_ROW)} ({plan.ORIENTATION['north']}), "
        f"south {', '.join(plan.SOUTH_ROW)} ({plan.ORIENTATION['south']}), corridor {corridor:.1f} um",
    )


def check_halos(report, design, sizes, halo):
    macros = macro_boxes(design, sizes)
    width, height = sizes[plan.MACRO_MASTER]
    intruders = []
    for name, comp in design.components.items():
        master = comp["master"]
        if master == plan.MACRO_MASTER or comp["x"] is None:
            continue
        cw, ch = sizes[master]
        cx0, cy0 = comp["x"] / design.dbu, comp["y"] / design.dbu
        cx1, cy1 = cx0 + cw, cy0 + ch
        for macro, (bx0, by0, bx1, by1, orient, status) in macros.items():
            if cx0 < bx1 + halo - 0.001 and cx1 > bx0 - halo + 0.001 and \
                    cy0 < by1 + halo - 0.001 and cy1 > by0 - halo + 0.001:
                intruders.append(name)
                break
    rows_inside = 0
    for row in design.rows:
        rx0 = row["x"] / design.dbu
        ry0 = row["y"] / design.dbu
        rx1 = rx0 + row["count"] * row["step"] / design.dbu
        ry1 = ry0 + plan.ROW_UM
        for bx0, by0, bx1, by1, orient, status in macros.values():
            if rx0 < bx1 + halo - 0.001 and rx1 > bx0 - halo + 0.001 and \
                    ry0 < by1 + halo - 0.001 and ry1 > by0 - halo + 0.001:
                rows_inside += 1
                break
    report.item(
        "macro halos",
        not intruders and rows_inside == 0,
        f"{halo} um around each SRAM: {len(intruders)} cells and {rows_inside} rows inside"
        + (f", such as {intruders[0]}" if intruders else ""),
    )


def check_pins(report, design, core, sizes):
    x0, y0, x1, y1 = core
    die = [value / design.dbu for value in design.die]
    macro_h = sizes[plan.MACRO_MASTER][1]
    low, high = y0 + macro_h, y1 - macro_h
    problems = []
    counts = {side: 0 for side in plan.PIN_SIDES}
    for name, pin in design.pins.items():
        if name in ("VDD", "VSS"):
            continue
        side = None
        for candidate, rule in plan.PIN_SIDES.items():
            if re.match(rule["pattern"], name):
                side = candidate
                break
        if side is None:
            problems.append(f"{name} has no side")
            continue
        rule = plan.PIN_SIDES[side]
        if pin["x"] is None:
            problems.append(f"{name} is not placed")
            continue
        x, y = pin["x"] / design.dbu, pin["y"] / design.dbu
        on_edge = {
            "west": abs(x - die[0]) < 0.01 and low <= y <= high,
            "east": abs(x - die[2]) < 0.01 and low <= y <= high,
            "south": abs(y - die[1]) < 0.01,
        }[side]
        if not on_edge:
            problems.append(f"{name} at ({x:.2f}, {y:.2f}) is off its {side} span")
        if pin["layer"] not in rule["layers"]:
            problems.append(f"{name} is on {pin['layer']}, not {'/'.join(rule['layers'])}")
        counts[side] += 1
    report.item(
        "pin sides and layers",
        not problems,
        "; ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else "")
        if problems else ", ".join(f"{count} {side}" for side, count in counts.items()),
    )


def trace_chains(design):
    pins_of_inst = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pins_of_inst.setdefault(inst, {})[pin] = net

    def loads(net):
        return [(inst, pin) for inst, pin in design.nets.get(net, []) if inst != "PIN"]

    def scan_loads(net, seen):
        found = []
        for inst, pin in loads(net):
            master = design.components.get(inst, {}).get("master", "")
            if SCAN_CELL.match(master) and pin == "SI":
                found.append(inst)
            elif PASS_THROUGH.match(master) and pin == "A" and inst not in seen:
                seen.add(inst)
                found += scan_loads(pins_of_inst[inst].get("Y"), seen)
        return found

    def reaches_port(net, port, seen):
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN" and pin == port:
                return True
            master = design.components.get(inst, {}).get("master", "")
            if PASS_THROUGH.match(master) and pin == "A" and inst not in seen:
                seen.add(inst)
                if reaches_port(pins_of_inst[inst].get("Y"), port, seen):
                    return True
        return False

    chains = {}
    problems = []
    index = 0
    while f"scan_in[{index}]" in design.pins:
        members = []
        net = design.pins[f"scan_in[{index}]"]["net"]
        visited = set()
        while True:
            following = scan_loads(net, set())
            if len(following) != 1:
                if not reaches_port(net, f"scan_out[{index}]", set()):
                    problems.append(f"chain {index} stops after {len(members)} flops "
                                    f"({len(following)} scan inputs follow)")
                break
            inst = following[0]
            if inst in visited:
                problems.append(f"chain {index} loops at {inst}")
                break
            visited.add(inst)
            members.append(inst)
            net = pins_of_inst[inst].get("QN")
            if net is None:
                problems.append(f"chain {index} ends at {inst}, whose output is open")
                break
        chains[index] = members
        index += 1
    return chains, problems


def check_scan(report, design):
    chains, problems = trace_chains(design)
    scan_cells = {name for name, comp in design.components.items() if SCAN_CELL.match(comp["master"])}
    chained = [inst for members in chains.values() for inst in members]
    lengths = [len(members) for members in chains.values()]
    if len(chains) != plan.SCAN_CHAINS:
        problems.append(f"{len(chains)} scan inputs, {plan.SCAN_CHAINS} chains expected")
    if len(set(chained)) != len(chained):
        problems.append("a flop sits in two chains")
    left_out = scan_cells - set(chained)
    if left_out:
        problems.append(f"{len(left_out)} scan cells are in no chain, such as {sorted(left_out)[0]}")
    synchronizers = [inst for inst in chained if re.search(r"\.u_cell$", inst)]
    if synchronizers:
        problems.append(f"synchronizer {synchronizers[0]} is in a chain")
    if lengths and max(lengths) - min(lengths) > max(1, CHAIN_SPREAD * max(lengths)):
        problems.append(f"chain lengths run from {min(lengths)} to {max(lengths)}")
    report.item(
        "scan chains",
        not problems,
        "; ".join(problems) if problems else
        f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {len(chained)} in all",
    )

    buffers, widest, reached = scan_enable_tree(design)
    ok = widest <= SCAN_EN_MAX_FANOUT and len(reached & scan_cells) == len(scan_cells) and buffers > 0
    report.item(
        "scan_en buffer tree",
        ok,
        f"{buffers} buffers, largest fanout {widest} (at most {SCAN_EN_MAX_FANOUT}), "
        f"reaches {len(reached & scan_cells)} of {len(scan_cells)} scan cells",
    )


def scan_enable_tree(design):
    outputs = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if pin == "Y":
                outputs[inst] = net
    buffers = 0
    widest = 0
    reached = set()
    pending = [design.pins.get("scan_en", {}).get("net")]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        loads = [(inst, pin) for inst, pin in design.nets.get(net, []) if inst != "PIN"]
        widest = max(widest, len(loads))
        for inst, pin in loads:
            master = design.components.get(inst, {}).get("master", "")
            if PASS_THROUGH.match(master) and pin == "A":
                buffers += 1
                pending.append(outputs.get(inst))
            elif pin == "SE":
                reached.add(inst)
    return buffers, widest, reached


def check_layers(report, settings):
    lowest = settings.get("MIN_ROUTING_LAYER")
    top = settings.get("MAX_ROUTING_LAYER")
    ok = (
        lowest in LAYERS and top == plan.TOP_SIGNAL_LAYER
        and LAYERS.index(lowest) >= LAYERS.index(plan.LOWEST_SIGNAL_LAYER)
        and LAYERS.index(lowest) <= LAYERS.index(top)
    )
    report.item(
        "routing layers",
        ok,
        f"signals on {lowest} to {top}, within {plan.LOWEST_SIGNAL_LAYER} to {plan.TOP_SIGNAL_LAYER}",
    )


def run_checks(floorplan_def, placed_def, settings, sizes, quiet=False):
    report = Report(quiet)
    core = tuple(float(value) for value in settings["CORE_AREA"].split())
    halo = float(settings["MACRO_ROWS_HALO_X"])
    check_core(report, floorplan_def, core, sizes)
    check_macros(report, placed_def, core, sizes)
    check_halos(report, placed_def, sizes, halo)
    check_pins(report, placed_def, core, sizes)
    check_scan(report, placed_def)
    check_layers(report, settings)
    return report


# each perturbation breaks one item and must make that item fail
def perturb_orientation(floorplan_def, placed_def, settings):
    name = next(n for n, c in placed_def.components.items() if c["master"] == plan.MACRO_MASTER)
    placed_def.components[name]["orient"] = "S"
    return "SRAM rows and orientation"


def perturb_pin_layer(floorplan_def, placed_def, settings):
    name = next(n for n in placed_def.pins if n.startswith("in_"))
    placed_def.pins[name]["layer"] = "M5"
    return "pin sides and layers"


def perturb_chain(floorplan_def, placed_def, settings):
    chains, problems = trace_chains(placed_def)
    middle = chains[3][len(chains[3]) // 2]
    for net, connections in placed_def.nets.items():
        if (middle, "SI") in connections:
            connections.remove((middle, "SI"))
            break
    return "scan chains"


def perturb_aspect(floorplan_def, placed_def, settings):
    x0, y0, x1, y1 = (float(v) for v in settings["CORE_AREA"].split())
    settings["CORE_AREA"] = f"{x0} {y0} {x1 + 20} {y1}"
    return "core aspect"


def perturb_outline(floorplan_def, placed_def, settings):
    x0, y0, x1, y1 = (float(v) for v in settings["CORE_AREA"].split())
    settings["CORE_AREA"] = f"{x0} {y0} {x1 - 4.32} {y1 - 5.67}"
    return "frozen core"


def perturb_layers(floorplan_def, placed_def, settings):
    settings["MAX_ROUTING_LAYER"] = "M8"
    return "routing layers"


PERTURBATIONS = {
    "orientation": perturb_orientation,
    "pin-layer": perturb_pin_layer,
    "chain": perturb_chain,
    "aspect": perturb_aspect,
    "outline": perturb_outline,
    "layers": perturb_layers,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--config", action="append", required=True, help="make files of the flow")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--perturb", choices=sorted(PERTURBATIONS), help="break one item on purpose")
    parser.add_argument("--self-test", action="store_true", help="run every perturbation")
    args = parser.parse_args()

    sizes = plan.lef_sizes(args.lef)
    floorplan_def = read_def(args.floorplan)
    placed_def = read_def(args.placed)
    settings = read_make_vars(*args.config)

    if args.self_test:
        missed = []
        for kind, perturb in PERTURBATIONS.items():
            broken = [copy.deepcopy(floorplan_def), copy.deepcopy(placed_def), dict(settings)]
            target = perturb(*broken)
            failed = run_checks(*broken, sizes, quiet=True).failed()
            caught = target in failed
            print(f"{'PASS' if caught else 'FAIL'}  perturbation {kind}: {target} "
                  f"{'fails as it should' if caught else 'still passes'}")
            if not caught:
                missed.append(kind)
        sys.exit(1 if missed else 0)

    if args.perturb:
        PERTURBATIONS[args.perturb](floorplan_def, placed_def, settings)
    failed = run_checks(floorplan_def, placed_def, settings, sizes).failed()
    print(f"{len(failed)} of the items failed" if failed else "every item passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
