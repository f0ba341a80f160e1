#!/usr/bin/env python3
import argparse
import math
import re
from pathlib import Path

# targets
UTILIZATION = 0.53
ASPECT = 1.3
MIN_CHANNEL_UM = 10.0
# the core frozen at release 1.0, kept by every later netlist
FROZEN_CORE_UM = (218.16, 284.04)
MACRO_HALO_UM = 2.0
DIE_MARGIN_UM = 1.08
SCAN_CHAINS = 16
TOP_SIGNAL_LAYER = "M7"
LOWEST_SIGNAL_LAYER = "M1"

# kit grid
SITE_UM = 0.054
ROW_UM = 0.27

MACRO_MASTER = "fakeram_256x128"
NORTH_ROW = ["bank0", "bank1", "bank2", "bank3", "bank4", "bank5"]
SOUTH_ROW = ["bank6", "bank7", "table0", "table1", "table2", "table3"]
ORIENTATION = {"north": "MX", "south": "R0"}

PIN_SIDES = {
    "west": {"pattern": r"in_", "layers": ["M4", "M6"]},
    "east": {"pattern": r"out_", "layers": ["M4", "M6"]},
    "south": {"pattern": r"(clk_|scan_|rst_n|test_mode)", "layers": ["M5", "M7"]},
}

SCAN_TWIN = {r"DFFHQNx(\d)_ASAP7_75t_(\w+)": r"SDFHx\1_ASAP7_75t_\2"}


def macro_role(name):
    flat = name.replace("\\", "")
    match = re.search(r"u_buf\[(\d+)\]", flat)
    if match:
        return "bank" + match.group(1)
    match = re.search(r"u_bitload\.\S*?\[(\d+)\]", flat)
    if match:
        return "table" + match.group(1)
    return None


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_masters(path, known):
    counts = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) in known:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def scan_master(master):
    for pattern, twin in SCAN_TWIN.items():
        if re.fullmatch(pattern, master):
            return re.sub(pattern, twin, master)
    return master


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def size_core(cell_area, macro_area, macro_size, macro_count_row):
    width = math.sqrt((cell_area + macro_area) / UTILIZATION / ASPECT)
    macro_w, macro_h = macro_size
    width = max(width, macro_count_row * (macro_w + MIN_CHANNEL_UM))
    width = snap_up(width, 4 * SITE_UM)
    height = snap_up(ASPECT * width, 2 * ROW_UM)
    return width, height


# a netlist that needs more than the frozen core stops the flow
def frozen_core(cell_area, macro_area, macro_size, macro_count_row):
    width, height = size_core(cell_area, macro_area, macro_size, macro_count_row)
    frozen_width, frozen_height = FROZEN_CORE_UM
    if width > frozen_width + 1e-6 or height > frozen_height + 1e-6:
        raise SystemExit(f"floorplan: the netlist needs a core of {width:.2f} x {height:.2f} um, "
                         f"above the frozen {frozen_width} x {frozen_height} um")
    return frozen_width, frozen_height, width, height


def macro_places(core, macro_size):
    x0, y0, x1, y1 = core
    macro_w, macro_h = macro_size
    columns = len(NORTH_ROW)
    channel = (x1 - x0 - columns * macro_w) / columns
    places = {}
    for row, names, y in (("north", NORTH_ROW, y1 - macro_h), ("south", SOUTH_ROW, y0)):
        for column, role in enumerate(names):
            x = x0 + channel * (column + 1) + macro_w * column
            x = math.floor(x / SITE_UM) * SITE_UM
            places[role] = (round(x, 3), round(y, 3), ORIENTATION[row])
    return places, channel


def tcl_macros(places):
    lines = [
        "set block [ord::get_db_block]",
        "set placed 0",
        "",
        "# roles follow the instance names",
        "foreach inst [$block getInsts] {",
        f"  if {{[[$inst getMaster] getName] ne \"{MACRO_MASTER}\"}} continue",
        "  set name [string map {\\\\ {}} [$inst getName]]",
        "  if {[regexp {u_buf\\[(\\d+)\\]} $name -> index]} {",
        "    set role bank$index",
        "  } elseif {[regexp {u_bitload\\.\\S*?\\[(\\d+)\\]} $name -> index]} {",
        "    set role table$index",
        "  } else {",
        "    utl::error FLW 901 \"no floorplan role for SRAM $name\"",
        "  }",
        "  set role_inst($role) $inst",
        "}",
        "",
    ]
    lines.append("array set place {")
    for role, (x, y, orient) in sorted(places.items()):
        lines.append(f"  {role} {{{x:.3f} {y:.3f} {orient}}}")
    lines.append("}")
    lines += [
        "",
        "foreach role [lsort [array names place]] {",
        "  if {![info exists role_inst($role)]} {",
        "    utl::error FLW 902 \"SRAM $role is missing from the netlist\"",
        "  }",
        "  lassign $place($role) x y orient",
        "  place_macro -macro_name [$role_inst($role) getName] -location [list $x $y] -orientation $orient",
        "  $role_inst($role) setPlacementStatus FIRM",
        "  incr placed",
        "}",
        "if {$placed != [llength [array names role_inst]]} {",
        "  utl::error FLW 903 \"placed $placed SRAMs, found [llength [array names role_inst]]\"",
        "}",
    ]
    return "\n".join(lines) + "\n"


def tcl_pins(die, core, macro_size):
    x0, y0, x1, y1 = core
    macro_w, macro_h = macro_size
    low = y0 + macro_h + MACRO_HALO_UM
    high = y1 - macro_h - MACRO_HALO_UM
    middle = (x0 + x1) / 2
    lines = [
        "set block [ord::get_db_block]",
        "",
        "proc pins_matching {block pattern} {",
        "  set names {}",
        "  foreach term [$block getBTerms] {",
        "    if {[$term getSigType] ne \"SIGNAL\" && [$term getSigType] ne \"CLOCK\"} continue",
        "    if {[regexp \"^$pattern\" [$term getName]]} {",
        "      lappend names [$term getName]",
        "    }",
        "  }",
        "  return [lsort -dictionary $names]",
        "}",
        "",
        "# spread a side's pins evenly, alternating between its two layers",
        "proc spread_pins {names side layers from to edge} {",
        "  set count [llength $names]",
        "  set step [expr {($to - $from) / max($count, 1)}]",
        "  set index 0",
        "  foreach name $names {",
        "    set layer [lindex $layers [expr {$index % 2}]]",
        "    set along [expr {$from + ($index + 0.5) * $step}]",
        "    if {$side eq \"south\"} {",
        "      set location [list $along $edge]",
        "      set size {0.048 0.4}",
        "    } else {",
        "      set location [list $edge $along]",
        "      set size {0.4 0.048}",
        "    }",
        "    place_pin -pin_name $name -layer $layer -location $location -pin_size $size",
        "    incr index",
        "  }",
        "}",
        "",
    ]
    west = PIN_SIDES["west"]
    east = PIN_SIDES["east"]
    south = PIN_SIDES["south"]
    lines += [
        f"spread_pins [pins_matching $block {{{west['pattern']}}}] west {{{' '.join(west['layers'])}}} "
        f"{low:.3f} {high:.3f} 0",
        f"spread_pins [pins_matching $block {{{east['pattern']}}}] east {{{' '.join(east['layers'])}}} "
        f"{low:.3f} {high:.3f} {die[2]:.3f}",
        "",
        "# clock pins sit in the middle of the south edge, the scan ports on either side",
        f"set south [pins_matching $block {{{south['pattern']}}}]",
        f"spread_pins $south south {{{' '.join(south['layers'])}}} "
        f"{middle - 40:.3f} {middle + 40:.3f} 0",
    ]
    return "\n".join(lines) + "\n"


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def derive(netlist, lefs):
    sizes = lef_sizes(lefs)
    counts = netlist_masters(netlist, sizes)
    macro_size = sizes[MACRO_MASTER]
    macro_count = counts.pop(MACRO_MASTER, 0)
    cell_area = 0.0
    scan_delta = 0.0
    for master, count in counts.items():
        twin = scan_master(master)
        width, height = sizes[twin]
        cell_area += count * width * height
        if twin != master:
            scan_delta += count * (width - sizes[master][0]) * height
    macro_area = macro_count * macro_size[0] * macro_size[1]
    width, height, need_width, need_height = frozen_core(cell_area, macro_area, macro_size, len(NORTH_ROW))
    core = (DIE_MARGIN_UM, DIE_MARGIN_UM, DIE_MARGIN_UM + width, DIE_MARGIN_UM + height)
    die = (0.0, 0.0, width + 2 * DIE_MARGIN_UM, height + 2 * DIE_MARGIN_UM)
    return {
        "cells": sum(counts.values()),
        "cell_area": cell_area,
        "scan_delta": scan_delta,
        "macro_count": macro_count,
        "macro_area": macro_area,
        "macro_size": macro_size,
        "core": core,
        "die": die,
        "utilization": (cell_area + macro_area) / (width * height),
        "needed": (need_width, need_height),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = derive(args.netlist, args.lef)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    core, die = plan["core"], plan["die"]
    places, channel = macro_places(core, plan["macro_size"])
    if channel < MIN_CHANNEL_UM + MACRO_HALO_UM:
        raise SystemExit(f"floorplan: channel of {channel:.2f} um is below {MIN_CHANNEL_UM} um")
    if plan["macro_count"] != len(places):
        raise SystemExit(f"floorplan: netlist holds {plan['macro_count']} SRAMs, rows hold {len(places)}")

    write_if_changed(out / "floorplan.mk",
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n"
        f"export MACRO_ROWS_HALO_X = {MACRO_HALO_UM}\n"
        f"export MACRO_ROWS_HALO_Y = {MACRO_HALO_UM}\n"
        f"export MACRO_PLACE_HALO = {MACRO_HALO_UM} {MACRO_HALO_UM}\n"
        f"export SCAN_CHAINS = {SCAN_CHAINS}\n"
    )
    write_if_changed(out / "macros.tcl", tcl_macros(places))
    write_if_changed(out / "pins.tcl", tcl_pins(die, core, plan["macro_size"]))

    width = core[2] - core[0]
    height = core[3] - core[1]
    corridor = height - 2 * plan["macro_size"][1]
    write_if_changed(out / "floorplan.txt",
        f"cells {plan['cells']}\n"
        f"cell_area_um2 {plan['cell_area']:.1f}\n"
        f"scan_swap_area_um2 {plan['scan_delta']:.1f}\n"
        f"macros {plan['macro_count']}\n"
        f"macro_area_um2 {plan['macro_area']:.1f}\n"
        f"core_um {width:.3f} {height:.3f}\n"
        f"needed_core_um {plan['needed'][0]:.3f} {plan['needed'][1]:.3f}\n"
        f"aspect {height / width:.3f}\n"
        f"utilization {plan['utilization']:.4f}\n"
        f"channel_um {channel:.3f}\n"
        f"corridor_um {corridor:.3f}\n"
    )
    print((out / "floorplan.txt").read_text(), end="")


if __name__ == "__main__":
    main()
