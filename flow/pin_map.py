#!/usr/bin/env python3
"""Writes the pin map and the top supply straps of a block's LEF abstract into a reStructuredText document."""

import argparse
import re
import sys
from collections import defaultdict

from check_views import ParseError, read_lef

BLOCKS = ("pin map", "supply straps")


def bus_runs(names):
    """Names in edge order, with runs of one bus at a constant stride joined."""
    parts = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if parts and bit is not None and parts[-1][0] == bus and parts[-1][1] is not None:
            run = parts[-1][1]
            stride = bit - run[-1]
            if len(run) == 1 or stride == run[-1] - run[-2]:
                run.append(bit)
                continue
        parts.append((bus, [bit] if bit is not None else None))
    text = []
    for bus, run in parts:
        if run is None:
            text.append(bus)
        elif len(run) == 1:
            text.append(f"{bus}[{run[0]}]")
        elif len(run) == 2:
            text.append(f"{bus}[{run[0]}], {bus}[{run[1]}]")
        else:
            stride = run[1] - run[0]
            every = "" if abs(stride) == 1 else f" every {abs(stride)}"
            text.append(f"{bus}[{run[0]}] to [{run[-1]}]{every}")
    return ", ".join(text)


def pin_table(size, pins):
    width, height = size
    rows = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise ParseError(f"pin {name} has {len(pin['shapes'])} shapes")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        if x0 <= 0.0:
            side, position = "west", (y0 + y1) / 2
        elif x1 >= width:
            side, position = "east", (y0 + y1) / 2
        elif y0 <= 0.0:
            side, position = "south", (x0 + x1) / 2
        elif y1 >= height:
            side, position = "north", (x0 + x1) / 2
        else:
            raise ParseError(f"pin {name} does not touch the die's edge")
        rows[(side, layer)].append((position, name, round(x1 - x0, 3), round(y1 - y0, 3)))

    header = ("Side", "Layer", "Pins", "First (um)", "Last (um)", "Shape, x by y (um)", "Pins in order along the edge")
    lines = []
    for (side, layer), entries in sorted(rows.items(), key=lambda item: (["west", "east", "south", "north"]
                                                                         .index(item[0][0]), item[0][1])):
        entries.sort()
        shapes = {(across, along) for _, _, across, along in entries}
        shape = " / ".join(f"{across:g} x {along:g}" for across, along in sorted(shapes))
        lines.append((side, layer, str(len(entries)), f"{entries[0][0]:.3f}", f"{entries[-1][0]:.3f}", shape,
                      bus_runs([name for _, name, _, _ in entries])))
    return header, lines


def grid_table(header, lines, wrap):
    widths = [max(len(header[column]), *(len(line[column]) for line in lines)) for column in range(len(header) - 1)]
    widths.append(min(wrap, max(len(header[-1]), *(len(line[-1]) for line in lines))))
    border = "+" + "+".join("-" * (width + 2) for width in widths) + "+"

    def row(cells):
        last = []
        for word in cells[-1].split(" "):
            if last and len(last[-1]) + 1 + len(word) <= wrap:
                last[-1] += " " + word
            else:
                last.append(word)
        text = []
        for number, piece in enumerate(last):
            values = list(cells[:-1]) if number == 0 else [""] * (len(cells) - 1)
            text.append("| " + " | ".join(value.ljust(width) for value, width in zip(values + [piece], widths)) + " |")
        return text

    out = [border, *row(header), border.replace("-", "=")]
    for line in lines:
        out += row(line)
        out.append(border)
    return out


def strap_table(pins):
    """Straps of each supply on the top layer that carries it, one row per supply."""
    header = ("Supply", "Layer", "Straps", "Centres (um)", "Width (um)", "Extent (um)")
    lines = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"] if re.fullmatch(r"M\d+", shape[0])},
                        key=lambda layer: int(layer[1:]))
        if not layers:
            raise ParseError(f"supply {name} has no metal shape")
        top = [shape for shape in pin["shapes"] if shape[0] == layers[-1]]
        vertical = all(y1 - y0 > x1 - x0 for _, x0, y0, x1, y1 in top)
        centres = sorted(((x0 + x1) / 2 if vertical else (y0 + y1) / 2) for _, x0, y0, x1, y1 in top)
        widths = {round((x1 - x0) if vertical else (y1 - y0), 3) for _, x0, y0, x1, y1 in top}
        low = min((y0 if vertical else x0) for _, x0, y0, x1, y1 in top)
        high = max((y1 if vertical else x1) for _, x0, y0, x1, y1 in top)
        axis = ("x", "y") if vertical else ("y", "x")
        lines.append((name, layers[-1], str(len(top)),
                      f"{axis[0]} = " + ", ".join(f"{centre:.2f}" for centre in centres),
                      " / ".join(f"{width:g}" for width in sorted(widths)),
                      f"{axis[1]} = {low:.2f} to {high:.2f}"))
    return header, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--doc", required=True, help="document whose pin map and supply strap blocks are rewritten")
    args = parser.parse_args()

    try:
        size, pins = read_lef(args.lef, args.top)
        header, lines = pin_table(size, pins)
        tables = {"pin map": grid_table(header, lines, 48), "supply straps": grid_table(*strap_table(pins), 40)}
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"FAIL pin map: {error}")
        return 1

    with open(args.doc) as file:
        text = file.read()
    for name in BLOCKS:
        begin, end = f".. {name} begin", f".. {name} end"
        if text.count(begin) != 1 or text.count(end) != 1:
            print(f"FAIL pin map: {args.doc} has no single block between '{begin}' and '{end}'")
            return 1
        before, rest = text.split(begin, 1)
        _, after = rest.split(end, 1)
        text = before + "\n".join([begin, "", *tables[name], "", end]) + after
    with open(args.doc, "w") as file:
        file.write(text)
    print(f"pin map: {sum(int(line[2]) for line in lines)} signal pins on {len(lines)} side and layer rows "
          f"of a {size[0]:g} x {size[1]:g} um die, and the top straps of each supply")
    return 0


if __name__ == "__main__":
    sys.exit(main())
