"""Congestion picture of the global route.

Reads the router's guides (one rectangle per net, layer and run of gcells),
the DEF of the same database (die, gcell grid, macros) and the router's
congestion report, and draws a PNG:
  - each gcell's colour is the guide demand over the nominal track count of
    the horizontal or vertical layers M2 to M7, whichever is higher, less the
    layer adjustment (dark blue 0, green 0.5, yellow 0.75, red 1.0 and over);
    supply straps and macro blockages are not taken off the capacity, so the
    colour understates the use near them;
  - SRAM outlines in white;
  - gcells that the router reported over capacity in magenta.
Prints the demand figures that it drew. Exits non-zero on a missing or
unreadable input.
"""
import argparse
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--guides", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--report", required=True, help="the router's congestion report")
parser.add_argument("--macro-lef", required=True)
parser.add_argument("--adjustment", type=float, default=0.25)
parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# layer direction and pitch in um, from the platform's technology LEF
LAYERS = {"M2": ("H", 0.036), "M3": ("V", 0.036), "M4": ("H", 0.048),
          "M5": ("V", 0.048), "M6": ("H", 0.064), "M7": ("V", 0.064)}

units = die = None
macros = []
with open(args.def_file) as f:
    in_components = False
    pending = None
    for line in f:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            nums = [int(v) for v in re.findall(r"-?\d+", line)]
            die = nums[:4]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            m = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if m:
                pending = m.group(1)
            if pending and pending.startswith("fakeram"):
                p = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if p:
                    macros.append((int(p.group(1)), int(p.group(2)), p.group(3)))
                    pending = None
if units is None or die is None:
    sys.exit("congestion_map: no UNITS or DIEAREA in the DEF")
if not macros:
    sys.exit("congestion_map: no SRAM in the DEF")

# guides: rectangles in DEF units with a layer name
rects = []
with open(args.guides) as f:
    for line in f:
        parts = line.split()
        if len(parts) == 5 and parts[4] in LAYERS:
            rects.append((int(parts[0]), int(parts[1]), int(parts[2]), int(parts[3]), parts[4]))
if len(rects) < 1000:
    sys.exit(f"congestion_map: only {len(rects)} guide rectangles read")

# the gcell is the smallest guide side
gcell = min(min(r[2] - r[0], r[3] - r[1]) for r in rects)
cols = (die[2] - die[0] + gcell - 1) // gcell
rows = (die[3] - die[1] + gcell - 1) // gcell
demand = {"H": [[0] * cols for _ in range(rows)], "V": [[0] * cols for _ in range(rows)]}
for x0, y0, x1, y1, layer in rects:
    grid = demand[LAYERS[layer][0]]
    for r in range(max(0, (y0 - die[1]) // gcell), min(rows, (y1 - die[1]) // gcell)):
        row = grid[r]
        for c in range(max(0, (x0 - die[0]) // gcell), min(cols, (x1 - die[0]) // gcell)):
            row[c] += 1

side_um = gcell / units
capacity = {d: sum(int(side_um / pitch) for layer, (dd, pitch) in LAYERS.items() if dd == d)
            * (1 - args.adjustment) for d in "HV"}

over = set()
with open(args.report) as f:
    text = f.read()
for m in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
    x0, y0, x1, y1 = (float(v) * units for v in m.groups())
    for r in range(int((y0 - die[1]) // gcell), int((y1 - die[1] - 1) // gcell) + 1):
        for c in range(int((x0 - die[0]) // gcell), int((x1 - die[0] - 1) // gcell) + 1):
            over.add((r, c))
if "violation type" in text and not over:
    sys.exit("congestion_map: the congestion report has entries that could not be read")


def colour(ratio):
    stops = [(0.0, (10, 10, 60)), (0.5, (30, 160, 60)), (0.75, (230, 210, 40)), (1.0, (220, 30, 30))]
    ratio = max(0.0, min(1.0, ratio))
    for (a, ca), (b, cb) in zip(stops, stops[1:]):
        if ratio <= b:
            t = (ratio - a) / (b - a)
            return tuple(int(ca[i] + t * (cb[i] - ca[i])) for i in range(3))
    return stops[-1][1]


s = args.scale
width, height = cols * s, rows * s
pixels = [[(0, 0, 0)] * width for _ in range(height)]
ratios = []
for r in range(rows):
    for c in range(cols):
        ratio = max(demand["H"][r][c] / capacity["H"], demand["V"][r][c] / capacity["V"])
        ratios.append(ratio)
        rgb = (255, 0, 255) if (r, c) in over else colour(ratio)
        for dy in range(s):
            line = pixels[height - 1 - (r * s + dy)]
            for dx in range(s):
                line[c * s + dx] = rgb

# SRAM outlines, the size from the macro's LEF; every orientation that the
# floorplan uses (N, S, FN, FS) keeps the width along x
with open(args.macro_lef) as f:
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", f.read())
if not size:
    sys.exit("congestion_map: no SIZE in the macro LEF")
macro_w, macro_h = (int(round(float(v) * units)) for v in size.groups())


def outline(x0, y0, x1, y1):
    c0, c1 = (x0 - die[0]) // gcell * s, min(width - 1, (x1 - die[0]) // gcell * s)
    r0, r1 = (y0 - die[1]) // gcell * s, min(height - 1, (y1 - die[1]) // gcell * s)
    for c in range(c0, c1 + 1):
        pixels[height - 1 - r0][c] = pixels[height - 1 - r1][c] = (255, 255, 255)
    for r in range(r0, r1 + 1):
        pixels[height - 1 - r][c0] = pixels[height - 1 - r][c1] = (255, 255, 255)


for x, y, orient in macros:
    if orient not in ("N", "S", "FN", "FS"):
        sys.exit(f"congestion_map: SRAM orientation {orient} not handled")
    outline(x, y, x + macro_w, y + macro_h)

raw = b"".join(b"\x00" + bytes(v for rgb in line for v in rgb) for line in pixels)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
          (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
with open(args.out, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        out.write(struct.pack(">I", len(data)) + kind + data)
        out.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

ratios.sort()
busy = sum(1 for v in ratios if v >= 0.75)
print(f"gcell {side_um:.3f} um, {cols} x {rows} gcells, {len(rects)} guide rectangles, {len(macros)} SRAMs")
print(f"nominal capacity per gcell: {capacity['H']:.2f} horizontal, {capacity['V']:.2f} vertical tracks")
print(f"demand over capacity: median {ratios[len(ratios) // 2]:.2f}, 99th percentile "
      f"{ratios[int(len(ratios) * 0.99)]:.2f}, highest {ratios[-1]:.2f}; {busy} gcells at 0.75 or more")
print(f"gcells over capacity in the router's report: {len(over)}")
print(f"picture: {args.out}")
