#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan as plan  # noqa: E402

UNITS = [
    ("u_writer", "symbol writer", 0x1f77b4),
    ("u_bank", "bank select", 0xff7f0e),
    ("u_buf", "bank SRAM ports", 0x8c564b),
    ("u_ncp", "NCP decoder", 0xd62728),
    ("u_bitload", "bit-loading tables", 0x17becf),
    ("u_extract", "codeword extractor", 0x2ca02c),
    ("u_out", "output merge", 0xe6b800),
    ("u_cfg", "configuration", 0x9467bd),
    ("u_clk", "clocks and resets", 0xe377c2),
]
UNIT_INDEX = {name: index for index, (name, _, _) in enumerate(UNITS)}
BUFFER_COLOR = 0x8f8f8f
FILL_COLOR = 0xe8e8e8
UNKNOWN_COLOR = 0x000000
MACRO_FILL = 0xf7f7f2
OUTLINE_COLOR = 0x303030
TRUNK_COLOR = 0x000000
TEXT_COLOR = 0x202020

FILL_NAME = re.compile(r"^(FILLER|TAP|PHY_EDGE|ENDCAP|WELLTAP)_")
FILL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
INSERTED_NAME = re.compile(
    r"^(clkbuf_|clkload\d|rebuffer\d|hold\d|load_slew\d|input\d|output\d|split\d|wire\d|"
    r"max_length\d|max_cap\d|repeater\d)"
)
SYNTHESIZED_NAME = re.compile(r"^_\d+_$")
UNIT_PREFIX = re.compile(r"^([A-Za-z]\w*)(?:\[\d+\])*\.")
TREE_CELL = re.compile(r"^(BUF|INV|ICG|OR3|AND2)")
CLOCK_PORTS = ["clk_pll", "clk_cnv", "scan_clk"]
SCAN_PINS = {"SI", "SE"}
VOTE_FANOUT = 32

# bitmap font of the view at default-font-size 1, in pixels
FONT_SIZE = 1
CHAR_PX = 9.5
LINE_PX = 18


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    sizes, outputs, sites = {}, {}, {}
    for path in paths:
        macro = site = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, site, pin = words[1], None, None
                outputs[macro] = set()
            elif words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro:
                    sizes[macro] = size
                elif site:
                    sites[site] = size
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif words[0] == "END" and len(words) > 1 and words[1] == site:
                site = None
    return sizes, outputs, sites


class Design:
    def __init__(self):
        self.name = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = []
        self.pins = []
        self.nets = []


def items(lines):
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- "):
            text = [stripped]
        elif text:
            text.append(stripped)
        if text and stripped.endswith(";"):
            yield " ".join(text)
            text = []


def section(lines, start, name):
    for index in range(start, len(lines)):
        if lines[index].startswith("END " + name):
            return lines[start:index], index
    raise SystemExit(f"floorplan picture: {name} has no end")


def read_def(path):
    design = Design()
    lines = Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        head = words[0] if words else ""
        if head == "DESIGN":
            design.name = words[1]
        elif head == "UNITS":
            design.dbu = int(words[3])
        elif head == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            design.die = tuple(numbers[:4])
        elif head == "ROW":
            design.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif head == "COMPONENTS":
            body, index = section(lines, index + 1, "COMPONENTS")
            for text in items(body):
                words = text.split()
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if not place:
                    raise SystemExit(f"floorplan picture: {unescape(words[1])} is not placed")
                design.components.append(
                    (unescape(words[1]), words[2], int(place.group(2)), int(place.group(3)), place.group(4))
                )
        elif head == "PINS":
            body, index = section(lines, index + 1, "PINS")
            for text in items(body):
                words = text.split()
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text)
                if not place:
                    raise SystemExit(f"floorplan picture: pin {unescape(words[1])} is not placed")
                net = re.search(r"\+ NET (\S+)", text)
                design.pins.append((unescape(words[1]), unescape(net.group(1)) if net else None,
                                    int(place.group(2)), int(place.group(3))))
        elif head == "NETS":
            body, index = section(lines, index + 1, "NETS")
            for text in items(body):
                words = text.split()
                plus = text.find(" + ")
                header = text if plus < 0 else text[:plus]
                connections = [(unescape(inst), pin)
                               for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)]
                use = re.search(r"\+ USE (\w+)", text)
                design.nets.append((unescape(words[1]), connections, use.group(1) if use else "SIGNAL"))
        index += 1
    if design.dbu is None or design.die is None:
        raise SystemExit(f"floorplan picture: no UNITS or DIEAREA in {path}")
    if not design.components or not design.pins or not design.nets:
        raise SystemExit(f"floorplan picture: {path} lacks components, pins or nets")
    return design


def classify(design):
    kind = []
    for name, master, _, _, _ in design.components:
        if master == plan.MACRO_MASTER:
            kind.append("macro")
        elif FILL_NAME.match(name) or FILL_MASTER.match(master):
            kind.append("fill")
        elif UNIT_PREFIX.match(name) and UNIT_PREFIX.match(name).group(1) in UNIT_INDEX:
            kind.append(UNIT_INDEX[UNIT_PREFIX.match(name).group(1)])
        elif INSERTED_NAME.match(name):
            kind.append("buffers")
        elif SYNTHESIZED_NAME.match(name):
            kind.append("synthesized")
        else:
            kind.append("unknown")

    # synthesized cells and repair buffers take the unit that their neighbours vote for; wide
    # nets such as resets and enables are left out, since their loads span several units
    position = {name: number for number, (name, *_) in enumerate(design.components)}
    cell_nets = [[] for _ in design.components]
    net_cells = []
    for _, connections, use in design.nets:
        if use in ("CLOCK", "POWER", "GROUND"):
            continue
        cells = sorted({position[inst] for inst, pin in connections
                        if inst != "PIN" and pin not in SCAN_PINS and inst in position})
        if len(cells) < 2 or len(cells) > VOTE_FANOUT:
            continue
        for cell in cells:
            cell_nets[cell].append(len(net_cells))
        net_cells.append(cells)

    unit = {cell: value for cell, value in enumerate(kind) if isinstance(value, int)}
    open_cells = {cell for cell, value in enumerate(kind) if value in ("synthesized", "buffers")
                  and not design.components[cell][0].startswith("clkbuf_")}
    fresh = set(unit)
    while fresh:
        candidates = sorted({other for cell in fresh for net in cell_nets[cell]
                             for other in net_cells[net] if other in open_cells and other not in unit})
        found = {}
        for cell in candidates:
            votes = [0.0] * len(UNITS)
            for net in cell_nets[cell]:
                weight = 1.0 / (len(net_cells[net]) - 1)
                for other in net_cells[net]:
                    if other != cell and other in unit:
                        votes[unit[other]] += weight
            found[cell] = max(range(len(UNITS)), key=lambda number: (votes[number], -number))
        unit.update(found)
        fresh = set(found)

    return [unit.get(cell, "unknown") if value == "synthesized" else value for cell, value in enumerate(kind)]


def trunk_nets(design, outputs):
    masters = {name: master for name, master, *_ in design.components}
    nets_of = {}
    for number, (_, connections, _) in enumerate(design.nets):
        for inst, pin in connections:
            if inst != "PIN":
                nets_of.setdefault(inst, []).append((pin, number))
    port_net = {name: net for name, net, _, _ in design.pins}
    by_name = {net[0]: number for number, net in enumerate(design.nets)}

    # the flow's rule: a net of the tree that reaches no register or SRAM clock pin
    queue = []
    for port in CLOCK_PORTS:
        if port not in port_net or port_net[port] not in by_name:
            raise SystemExit(f"floorplan picture: no net on the clock port {port}")
        queue.append(by_name[port_net[port]])
    seen, trunk = set(), []
    while queue:
        number = queue.pop(0)
        if number in seen:
            continue
        seen.add(number)
        leaf = False
        below = []
        for inst, pin in design.nets[number][1]:
            if inst == "PIN" or pin in outputs.get(masters[inst], ()):
                continue
            master = masters[inst]
            if master == plan.MACRO_MASTER or not TREE_CELL.match(master):
                leaf = True
                continue
            below.extend(net for out, net in nets_of[inst] if out in outputs.get(master, ()))
        queue.extend(below)
        if not leaf:
            trunk.append(number)
    return trunk


def spread(desired, sizes, gap, low, high):
    order = sorted(range(len(desired)), key=lambda number: desired[number])
    clusters = []
    for number in order:
        clusters.append([[number], sizes[number], desired[number] - sizes[number] / 2])
        while len(clusters) > 1:
            previous, last = clusters[-2], clusters[-1]
            if previous[2] + previous[1] + gap <= last[2]:
                break
            members = previous[0] + last[0]
            length = previous[1] + gap + last[1]
            offsets, total = [], 0.0
            for member in members:
                offsets.append(total + sizes[member] / 2)
                total += sizes[member] + gap
            start = sum(desired[member] - offset for member, offset in zip(members, offsets)) / len(members)
            clusters[-2:] = [[members, length, start]]
        cluster = clusters[-1]
        cluster[2] = min(max(cluster[2], low), high - cluster[1])
    centres = [0.0] * len(desired)
    for members, _, start in clusters:
        for member in members:
            centres[member] = start + sizes[member] / 2
            start += sizes[member] + gap
    return centres


def pin_groups(design, die):
    x0, y0, x1, y1 = die
    sides = {"west": [], "east": [], "south": [], "north": []}
    for name, _, x, y in design.pins:
        x, y = x / design.dbu, y / design.dbu
        distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distance, key=distance.get)
        along = y if side in ("west", "east") else x
        sides[side].append((along, name))
    groups = []
    for side, pins in sides.items():
        pins.sort()
        run = []
        for along, name in pins:
            bus = re.fullmatch(r"(.+)\[(\d+)\]", name)
            key = bus.group(1) if bus else None
            if run and run[-1][2] == key:
                run.append((along, name, key))
            else:
                if run:
                    groups.append((side, run))
                run = [(along, name, key)]
        if run:
            groups.append((side, run))

    labelled = []
    for side, run in groups:
        key = run[0][2]
        if key:
            bits = [int(re.fullmatch(r".+\[(\d+)\]", name).group(1)) for _, name, _ in run]
            lines = [f"{key}[{max(bits)}:{min(bits)}]"]
        else:
            names = [name for _, name, _ in run]
            lines, line = [], ""
            for number, name in enumerate(names):
                word = name + ("," if number < len(names) - 1 else "")
                if line and len(line) + 1 + len(word) > 24:
                    lines.append(line)
                    line = word
                else:
                    line = f"{line} {word}".strip()
            lines.append(line)
        labelled.append((side, run[0][0], run[-1][0], lines))
    return labelled


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.texts = []

    def layer(self, color, fill=True, width=1, line_style=None):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, color, fill, width, line_style))
        return self.top.shapes(index)

    def text(self, string, x, y, halign, valign):
        self.texts.append((string, x, y, halign, valign))

    def render(self, path, width, height, box):
        # a text layer with a frame width marks each origin with a dot
        words = self.layer(TEXT_COLOR, width=0)
        for string, x, y, halign, valign in self.texts:
            label = db.DText(string, db.DTrans(db.DVector(x, y)))
            label.halign = halign
            label.valign = valign
            words.insert(label)
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("grid-show-ruler", "false"), ("text-lazy-rendering", "false"),
                           ("default-font-size", str(FONT_SIZE)), ("apply-text-trans", "false"),
                           ("text-visible", "true"), ("cell-box-visible", "false"),
                           ("no-stipple", "false")):
            view.set_config(key, value)
        index = view.create_layout(True)
        view.cellview(index).layout().assign(self.layout)
        view.cellview(index).cell = view.cellview(index).layout().top_cell()
        for number, color, fill, line_width, line_style in self.styles:
            node = lay.LayerPropertiesNode()
            node.source_layer = number
            node.source_datatype = 0
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = 0 if fill else 1
            node.width = line_width
            if line_style is not None:
                node.line_style = line_style
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(path, width, height, 0, 2, 0, box, False)


def draw_cells(canvas, design, classes, sizes):
    dbu = design.dbu
    shapes = {"fill": canvas.layer(FILL_COLOR)}
    for number, (_, _, color) in enumerate(UNITS):
        shapes[number] = canvas.layer(color)
    shapes["buffers"] = canvas.layer(BUFFER_COLOR)
    shapes["unknown"] = canvas.layer(UNKNOWN_COLOR)
    macros = []
    for (name, master, x, y, orient), value in zip(design.components, classes):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        if value == "macro":
            macros.append((name, box))
        else:
            shapes[value].insert(box)
    return macros


def draw_macros(canvas, macros, px):
    fill = canvas.layer(MACRO_FILL)
    frames = canvas.layer(OUTLINE_COLOR, fill=False, width=2)
    marks = canvas.layer(0xa0a0a0)
    generator = db.TextGenerator.default_generator()
    for name, box in macros:
        role = plan.macro_role(name)
        if role is None:
            raise SystemExit(f"floorplan picture: no role for the SRAM {name}")
        if role.startswith("bank"):
            word, mark = "bank", role[4:]
        else:
            # profile IDs 0 to 3 are profiles A to D, and g_tab[p] serves profile ID p
            word, mark = "table", "ABCD"[int(role[5:])]
        fill.insert(box)
        frames.insert(box)
        glyph = generator.text(mark, 0.001, 34 * px / generator.height() / generator.dbu())
        glyph_box = glyph.bbox().to_dtype(0.001)
        centre = box.center()
        shift = db.DVector(centre.x - glyph_box.center().x, centre.y - glyph_box.center().y - 8 * px)
        marks.insert(glyph.moved(shift.to_itype(0.001)))
        canvas.text(word, centre.x, centre.y + 22 * px, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)


def draw_trunk(canvas, design, die, sizes, outputs, px):
    dbu = design.dbu
    lines = canvas.layer(TRUNK_COLOR)
    marks = canvas.layer(TRUNK_COLOR)
    masters = {name: master for name, master, *_ in design.components}
    where = {name: db.DBox(x / dbu, y / dbu, x / dbu + sizes[master][0], y / dbu + sizes[master][1]).center()
             for name, master, x, y, _ in design.components}
    for name, _, x, y in design.pins:
        where["PIN " + name] = db.DPoint(x / dbu, y / dbu)

    trunk = trunk_nets(design, outputs)
    branching = set()
    for number in trunk:
        for inst, pin in design.nets[number][1]:
            if inst != "PIN" and pin in outputs[masters[inst]]:
                branching.add(inst)
    for number in trunk:
        name, connections, _ = design.nets[number]
        driver = next(((inst, pin) for inst, pin in connections
                       if inst == "PIN" or pin in outputs[masters[inst]]), None)
        if driver is None:
            raise SystemExit(f"floorplan picture: clock net {name} has no driver")
        start = where["PIN " + driver[1]] if driver[0] == "PIN" else where[driver[0]]
        # a buffer that feeds only leaf nets would bury the trunk under its star
        for inst, pin in connections:
            if (inst, pin) != driver and inst in branching:
                lines.insert(db.DPath([start, where[inst]], 1.5 * px))
    half = 2.0 * px
    for name in sorted(branching):
        centre = where[name]
        marks.insert(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    roots = [where[name] for name in sorted(branching) if name.startswith("u_clk.")]
    if not roots:
        raise SystemExit("floorplan picture: no root cell of u_clk drives the clock trunk")
    root = db.DPoint(sum(point.x for point in roots) / len(roots),
                     sum(point.y for point in roots) / len(roots))
    label = "clock root"
    corner = db.DPoint(max(root.x - 150 * px, die[0] + 4 * px), min(root.y + 30 * px, die[3] - 26 * px))
    callout = db.DBox(corner.x, corner.y, corner.x + (len(label) * CHAR_PX + 10) * px, corner.y + 22 * px)
    canvas.layer(TRUNK_COLOR).insert(db.DPath([db.DPoint(callout.right, callout.center().y), root], 1.5 * px))
    canvas.layer(0xffffff).insert(callout)
    canvas.layer(TRUNK_COLOR, fill=False, width=1).insert(callout)
    canvas.text(label, callout.center().x, callout.center().y, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)
    return len(trunk), len(branching)


def draw_pins(canvas, design, die, limits, px):
    x0, y0, x1, y1 = die
    ticks = canvas.layer(0x404040)
    tick, bracket, bend, reach, gap = 7 * px, 11 * px, 18 * px, 30 * px, 3 * px
    thin = 1.0 * px
    outward = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}

    def point(side, along, offset):
        dx, dy = outward[side]
        if side in ("west", "east"):
            return db.DPoint((x0 if side == "west" else x1) + dx * offset, along)
        return db.DPoint(along, (y0 if side == "south" else y1) + dy * offset)

    for name, _, x, y in design.pins:
        distance = {"west": x / design.dbu - x0, "east": x1 - x / design.dbu,
                    "south": y / design.dbu - y0, "north": y1 - y / design.dbu}
        side = min(distance, key=distance.get)
        along = y / design.dbu if side in ("west", "east") else x / design.dbu
        ticks.insert(db.DPath([point(side, along, 0), point(side, along, tick)], thin))

    groups = pin_groups(design, die)
    for side in ("west", "east", "south", "north"):
        chosen = [group for group in groups if group[0] == side]
        if not chosen:
            continue
        across = side in ("west", "east")
        desired = [(first + last) / 2 for _, first, last, _ in chosen]
        extents = [(len(lines) * LINE_PX if across else max(map(len, lines)) * CHAR_PX) * px
                   for *_, lines in chosen]
        low, high = limits[side]
        centres = spread(desired, extents, 6 * px, low, high)
        for (_, first, last, lines), middle, centre in zip(chosen, desired, centres):
            if last > first:
                ticks.insert(db.DPath([point(side, first, tick), point(side, first, bracket),
                                       point(side, last, bracket), point(side, last, tick)], thin))
                origin = bracket
            else:
                origin = tick
            ticks.insert(db.DPath([point(side, middle, origin), point(side, middle, bend),
                                   point(side, centre, reach)], thin))
            anchor = point(side, centre, reach + gap)
            for number, line in enumerate(lines):
                if across:
                    y = anchor.y + ((len(lines) - 1) / 2 - number) * LINE_PX * px
                    halign = db.HAlign.HAlignRight if side == "west" else db.HAlign.HAlignLeft
                    canvas.text(line, anchor.x, y, halign, db.VAlign.VAlignCenter)
                elif side == "south":
                    canvas.text(line, anchor.x, anchor.y - number * LINE_PX * px,
                                db.HAlign.HAlignCenter, db.VAlign.VAlignTop)
                else:
                    canvas.text(line, anchor.x, anchor.y + (len(lines) - 1 - number) * LINE_PX * px,
                                db.HAlign.HAlignCenter, db.VAlign.VAlignBottom)


def draw_legend(canvas, left, top, px, counts, driver_count, macro_count):
    swatch = 12 * px
    row = 21 * px
    y = top

    def entry(color, name, detail="", count=None, shape="box"):
        nonlocal y
        middle = y - row / 2
        if shape == "box":
            canvas.layer(color).insert(db.DBox(left, middle - swatch / 2, left + swatch, middle + swatch / 2))
        elif shape == "frame":
            canvas.layer(color).insert(db.DBox(left, middle - swatch / 2, left + swatch, middle + swatch / 2))
            canvas.layer(OUTLINE_COLOR, fill=False, width=2).insert(
                db.DBox(left, middle - swatch / 2, left + swatch, middle + swatch / 2))
        elif shape == "dashed":
            canvas.layer(color, fill=False, width=1, line_style=2).insert(
                db.DBox(left, middle - swatch / 2, left + swatch, middle + swatch / 2))
        elif shape == "trunk":
            lines = canvas.layer(color)
            lines.insert(db.DPath([db.DPoint(left, middle - swatch / 2),
                                   db.DPoint(left + swatch, middle + swatch / 2)], 1.5 * px))
            lines.insert(db.DBox(left + swatch - 2 * px, middle + swatch / 2 - 2 * px,
                                 left + swatch + 2 * px, middle + swatch / 2 + 2 * px))
        canvas.text(name, left + swatch + 8 * px, middle, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)
        if detail:
            canvas.text(detail, left + swatch + 8 * px + 10 * CHAR_PX * px, middle,
                        db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)
        if count is not None:
            canvas.text(f"{count:,}", left + swatch + 8 * px + 36 * CHAR_PX * px, middle,
                        db.HAlign.HAlignRight, db.VAlign.VAlignCenter)
        y -= row

    def note(line):
        nonlocal y
        canvas.text(line, left, y - row / 2, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)
        y -= row * 0.85

    note("standard cells by unit")
    for number, (name, detail, color) in enumerate(UNITS):
        entry(color, name, detail, counts.get(number, 0))
    entry(BUFFER_COLOR, "buffers", "clock tree, repair", counts.get("buffers", 0))
    entry(FILL_COLOR, "fill", "fill, decap, tap", counts.get("fill", 0))
    if counts.get("unknown"):
        entry(UNKNOWN_COLOR, "other", "not classified", counts["unknown"])
    y -= row / 2
    entry(MACRO_FILL, "SRAM fakeram_256x128", count=macro_count, shape="frame")
    entry(0x707070, "core outline", shape="dashed")
    entry(TRUNK_COLOR, f"clock trunk, {driver_count} driving cells", shape="trunk")
    note("  each joined to its own driver")
    y -= row / 2
    for line in ("bank b is u_buf[b].u_sram.", "table A to D (profiles A to D) is",
                 "u_bitload.g_tab[0] to [3].u_tab.", "", "Cells named only by synthesis",
                 "take the unit of the cells they", "connect to."):
        note(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stage", default="final", help="the layout's stage, for the title")
    parser.add_argument("--height", type=int, default=1100, help="picture height in pixels")
    parser.add_argument("--unclassified", type=float, default=0.02,
                        help="largest share of standard cells that may stay without a class (0.02)")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not Path(path).is_file():
            raise SystemExit(f"floorplan picture: no file {path}")
    sizes, outputs, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    dbu = design.dbu
    missing = sorted({master for _, master, *_ in design.components if master not in sizes})
    if missing:
        raise SystemExit(f"floorplan picture: no LEF size for {', '.join(missing[:5])}")
    if not design.rows:
        raise SystemExit("floorplan picture: no rows in the DEF")

    die = tuple(value / dbu for value in design.die)
    core = [min(row[1] for row in design.rows) / dbu, min(row[2] for row in design.rows) / dbu, 0.0, 0.0]
    for site, x, y, count, step in design.rows:
        core[2] = max(core[2], (x + count * step) / dbu)
        core[3] = max(core[3], y / dbu + sites[site][1])

    classes = classify(design)
    counts = {}
    for value in classes:
        counts[value] = counts.get(value, 0) + 1
    standard = len(classes) - counts.get("fill", 0) - counts.get("macro", 0)
    unknown = [design.components[cell][0] for cell, value in enumerate(classes) if value == "unknown"]
    share = len(unknown) / max(standard, 1)
    for number, (name, _, _) in enumerate(UNITS):
        print(f"{name:10s} {counts.get(number, 0):7d}")
    print(f"{'buffers':10s} {counts.get('buffers', 0):7d}")
    print(f"{'fill':10s} {counts.get('fill', 0):7d}")
    print(f"unclassified {len(unknown)} of {standard} standard cells ({100 * share:.2f}%)")
    if share > args.unclassified:
        raise SystemExit(f"floorplan picture: {len(unknown)} cells without a class, such as "
                         f"{', '.join(unknown[:5])}; the limit is {100 * args.unclassified:.1f}%")

    # frame in microns from margins in pixels
    top_px, bottom_px, left_px, right_px, legend_px = 50, 115, 170, 190, 390
    scale = (args.height - top_px - bottom_px) / (die[3] - die[1])
    px = 1.0 / scale
    width = int(round(left_px + (die[2] - die[0]) * scale + right_px + legend_px))
    frame = db.DBox(die[0] - left_px * px, die[1] - bottom_px * px,
                    die[0] - left_px * px + width * px, die[3] + top_px * px)

    canvas = Canvas()
    macros = draw_cells(canvas, design, classes, sizes)
    canvas.layer(0x707070, fill=False, width=1, line_style=2).insert(db.DBox(*core))
    canvas.layer(OUTLINE_COLOR, fill=False, width=2).insert(db.DBox(*die))
    draw_macros(canvas, macros, px)
    trunk_count, driver_count = draw_trunk(canvas, design, die, sizes, outputs, px)
    print(f"clock trunk {trunk_count} nets, {driver_count} driving cells")
    limits = {"west": (die[1], die[3]), "east": (die[1], die[3]),
              "south": (frame.left + 8 * px, die[2] + right_px * px), "north": (frame.left + 8 * px, die[2])}
    draw_pins(canvas, design, die, limits, px)
    draw_legend(canvas, die[2] + right_px * px, die[3], px, counts, driver_count, len(macros))
    title = (f"{design.name} floorplan, {args.stage} stage: "
             f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
             f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    canvas.text(title, die[0], die[3] + 24 * px, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)
    canvas.render(args.out, width, args.height, frame)


if __name__ == "__main__":
    main()
