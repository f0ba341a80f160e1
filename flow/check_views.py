#!/usr/bin/env python3
"""Checks that the hand-off views of a block agree with each other and with the block's own timing."""

import argparse
import re
import sys
from collections import defaultdict

# The views print to 0.01 ps and their late clock-to-output arcs lie up to 0.7 ps above the
# arrivals of the timer that wrote them (run 14), while a wrong corner, mode or layout moves
# figures by tens of ps; the integration manual's section on the views gives the derivation.
TOLERANCE_PS = 1.0

# a view is pessimistic where it asks for more setup or hold than the timer finds, or gives a
# later late arrival or an earlier early one
LATER_IS_PESSIMISTIC = {"setup": True, "hold": True, "max": True, "min": False}
ARC_KINDS = (("input setup", "setup"), ("input hold", "hold"),
             ("late clock to output", "max"), ("early clock to output", "min"))

MACRO_CELL = "fakeram_256x128"


class ParseError(Exception):
    pass


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!\']+|[(){}:;,]')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    tokens = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ParseError(f"unexpected text {gap.strip()[:40]!r}")
        tokens.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise ParseError(f"unexpected text {text[position:].strip()[:40]!r}")
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_statements(tokens, position, group):
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            return position + 1
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            end = tokens.index(";", position + 2)
            group.attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position + 2)
            args = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else None
            if after == "{":
                child = Group(name, args)
                group.groups.append(child)
                position = parse_statements(tokens, close + 2, child)
            elif after == ";":
                group.attributes[name] = args
                position = close + 2
            else:
                raise ParseError(f"{name}(...) followed by {after!r}")
        else:
            raise ParseError(f"statement starts with {name!r} {following!r}")
    if group.kind != "file":
        raise ParseError(f"group {group.kind} is not closed")
    return position


def read_liberty(path):
    with open(path) as file:
        tokens = liberty_tokens(file.read())
    root = Group("file", [])
    parse_statements(tokens, 0, root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ParseError(f"{len(libraries)} library groups")
    return libraries[0]


def numbers(values):
    return [float(value) for text in values for value in text.split(",")]


def table_corner(library, table):
    """The table's value at its first index point, with that point."""
    template = None
    if table.args and table.args[0] != "scalar":
        matches = [group for group in library.children("lu_table_template") if group.args == table.args]
        if len(matches) != 1:
            raise ParseError(f"no template {table.args}")
        template = matches[0]
    values = numbers(table.attributes.get("values", []))
    if not values:
        raise ParseError(f"table {table.kind} has no values")
    index = {}
    for axis in ("1", "2"):
        source = table if f"index_{axis}" in table.attributes else template
        if source is not None and f"index_{axis}" in source.attributes:
            index[source.attributes.get(f"variable_{axis}", template.attributes.get(f"variable_{axis}"))] = \
                numbers(source.attributes[f"index_{axis}"])[0]
    return values[0], index


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for member in group.children("pin"):
                pins[member.args[0]] = member
    return pins


def view_figures(library, cell):
    """{(port, clock, clock edge, kind, transition): value} from the cell's timing groups."""
    figures = {}
    arcs = defaultdict(list)
    for name, pin in liberty_pins(cell).items():
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            check = re.fullmatch(r"(setup|hold|recovery|removal)_(rising|falling)", kind)
            launch = re.fullmatch(r"(rising|falling)_edge", kind)
            if check:
                role = "setup" if check.group(1) in ("setup", "recovery") else "hold"
                edge = "rise" if check.group(2) == "rising" else "fall"
                for transition in ("rise", "fall"):
                    for table in timing.children(f"{transition}_constraint"):
                        value, index = table_corner(library, table)
                        if any(point != 0.0 for point in index.values()):
                            raise ParseError(f"{name} {kind} table does not start at zero transition")
                        key = (name, clock, edge, role, transition)
                        if key in figures:
                            raise ParseError(f"{name} has two {role} figures against {clock}")
                        figures[key] = value
            elif launch:
                arcs[(name, clock, launch.group(1))].append(timing)
            elif kind not in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                raise ParseError(f"{name} has a timing group of type {kind}")

    # each clock-to-output arc comes as a late group and an early one marked by sdf_cond
    for (name, clock, launch), groups in arcs.items():
        early = [group for group in groups if "sdf_cond" in group.attributes]
        late = [group for group in groups if "sdf_cond" not in group.attributes]
        if len(early) != 1 or len(late) != 1:
            raise ParseError(f"{name} from {clock}: {len(late)} late and {len(early)} early groups")
        load = float(liberty_pins(cell)[name].attributes["capacitance"])
        edge = "rise" if launch == "rising" else "fall"
        for side, group in (("max", late[0]), ("min", early[0])):
            for transition in ("rise", "fall"):
                for table in group.children(f"cell_{transition}"):
                    value, index = table_corner(library, table)
                    if index.get("input_net_transition") != 0.0:
                        raise ParseError(f"{name} {side} table does not start at zero clock transition")
                    if abs(index.get("total_output_net_capacitance", -1.0) - load) > 1e-3:
                        raise ParseError(f"{name} {side} table does not start at the pin's own load")
                    figures[(name, clock, edge, side, transition)] = value
    return figures


# timing reports

def read_report(path, mode, corner):
    figures = {}
    where = {}
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0] != f"session {mode} {corner}":
        raise ParseError(f"{path} is not a report of {mode} at {corner}")
    if lines[-1] != "session complete":
        raise ParseError(f"{path} ends before the session completed")
    for line in lines[1:-1]:
        fields = line.split()
        if len(fields) != 9 or fields[0] not in ("input", "output"):
            raise ParseError(f"{path}: unparsed line {line[:80]!r}")
        port, transition, clock, edge, side, value, pin, cell = fields[1:]
        key = (port, clock, edge, side, transition)
        value = float(value)
        later = side in ("setup", "hold", "max")
        if key not in figures or (value > figures[key] if later else value < figures[key]):
            figures[key] = value
            where[key] = (pin, cell)
    if not figures:
        raise ParseError(f"{path} holds no figures")
    return figures, where


# LEF, DEF and netlist

def read_lef(path, top):
    pins = {}
    size = None
    with open(path) as file:
        lines = [line.split("#")[0].strip() for line in file]
    inside = False
    pin = None
    for line in lines:
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[:2] == ["MACRO", top]:
            inside = True
        elif not inside:
            continue
        elif fields[:2] == ["END", top]:
            inside = False
        elif fields[0] == "SIZE":
            size = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN" and pin is None:
            pin = fields[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif pin is not None and fields == ["END", pin]:
            pin = None
        elif pin is not None and fields[0] == "DIRECTION":
            pins[pin]["direction"] = fields[1]
        elif pin is not None and fields[0] == "USE":
            pins[pin]["use"] = fields[1]
        elif pin is not None and fields[0] == "LAYER":
            layer = fields[1]
        elif pin is not None and fields[0] == "RECT":
            pins[pin]["shapes"].append((layer, *map(float, fields[1:5])))
    if size is None:
        raise ParseError(f"{path}: no SIZE for MACRO {top}")
    if not pins:
        raise ParseError(f"{path}: no PIN in MACRO {top}")
    for name, pin in pins.items():
        if pin["direction"] is None:
            raise ParseError(f"{path}: pin {name} has no DIRECTION")
    return size, pins


def read_die(path):
    units = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields[:1] == ["DIEAREA"]:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if units is None or len(points) != 2:
                    raise ParseError(f"{path}: DIEAREA is not a rectangle after UNITS")
                (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                return (x1 - x0) / units, (y1 - y0) / units
            elif fields[:1] == ["COMPONENTS"]:
                break
    raise ParseError(f"{path}: no DIEAREA")


def read_netlist_ports(path, top):
    with open(path) as file:
        text = file.read()
    match = re.search(rf"^module {re.escape(top)}\b.*?^endmodule", text, flags=re.S | re.M)
    if not match:
        raise ParseError(f"{path}: no module {top}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", match.group(0), flags=re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise ParseError(f"{path}: module {top} declares no port")
    return ports


# comparisons

failures = []


def verdict(name, ok, worst):
    print(f"{'pass' if ok else 'FAIL'}  {name}: worst difference {worst}")
    if not ok:
        failures.append(name)


def compare_sets(name, left_name, left, right_name, right):
    only_left = sorted(set(left) - set(right))
    only_right = sorted(set(right) - set(left))
    differ = sorted(key for key in set(left) & set(right) if left[key] != right[key])
    for key in only_left[:5]:
        print(f"      {key} only in {left_name}")
    for key in only_right[:5]:
        print(f"      {key} only in {right_name}")
    for key in differ[:5]:
        print(f"      {key}: {left[key]} in {left_name}, {right[key]} in {right_name}")
    count = len(only_left) + len(only_right) + len(differ)
    verdict(f"{name} ({len(left)} pins)", count == 0, f"{count} pin{'s' * (count != 1)}" if count else "none")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--view", nargs=4, action="append", default=[], metavar=("MODE", "CORNER", "LIB", "REPORT"),
                        help="a timing view and the report of its mode and corner")
    parser.add_argument("--one-sided", action="store_true",
                        help="fail only where a view is more optimistic than its report")
    args = parser.parse_args()
    if not args.view:
        parser.error("no --view given")

    try:
        size, lef_pins = read_lef(args.lef, args.top)
        die = read_die(args.def_file)
        netlist = read_netlist_ports(args.netlist, args.top)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"FAIL  reading the views: {error}")
        return 1

    # pins and directions
    lef_signals = {name: pin["direction"].lower() for name, pin in lef_pins.items()
                   if pin["use"] not in ("POWER", "GROUND")}
    compare_sets("LEF pins against the netlist's ports", "the LEF", lef_signals, "the netlist", netlist)
    difference = max(abs(size[0] - die[0]), abs(size[1] - die[1]))
    verdict(f"LEF SIZE {size[0]} x {size[1]} against the final DEF's die {die[0]} x {die[1]} um",
            difference < 0.0005, f"{difference:.3f} um")

    views = {}
    farthest = {}
    for mode, corner, lib_path, report_path in args.view:
        label = f"{mode} {corner}"
        try:
            library = read_liberty(lib_path)
            cells = [cell for cell in library.children("cell") if cell.args == [args.top]]
            if len(cells) != 1:
                raise ParseError(f"{lib_path}: {len(cells)} cells {args.top}")
            cell = cells[0]
            if library.attributes.get("time_unit") != "1ps":
                raise ParseError(f"{lib_path}: time unit {library.attributes.get('time_unit')}, not 1ps")
            view = view_figures(library, cell)
            views[(mode, corner)] = view
            report, where = read_report(report_path, mode, corner)
        except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
            print(f"FAIL  {label}: {error}")
            failures.append(label)
            continue

        lib_ports = {name: pin.attributes.get("direction", "?") for name, pin in liberty_pins(cell).items()}
        compare_sets(f"{label} Liberty pins against the netlist's ports", "the Liberty", lib_ports,
                     "the netlist", netlist)

        extremes = []
        for role, pick, words in (("setup", max, "setup up to"), ("hold", max, "hold up to"),
                                  ("max", max, "clock to output up to"), ("min", min, "early clock to output from")):
            keys = [key for key in view if key[3] == role]
            if keys:
                key = pick(keys, key=lambda key: view[key])
                extremes.append(f"{words} {view[key]:.2f} ps ({key[0]} {key[4]})")
        print(f"      {label} view: {', '.join(extremes)}")

        if args.one_sided:
            groups = [(group, (role,)) for group, role in ARC_KINDS]
        else:
            groups = [("input setup", ("setup",)), ("input hold", ("hold",)), ("clock to output", ("max", "min"))]
        for group, roles in groups:
            keys_view = {key for key in view if key[3] in roles}
            keys_report = {key for key in report if key[3] in roles}
            missing = sorted(keys_report - keys_view)
            extra = sorted(keys_view - keys_report)
            for key in missing[:5]:
                print(f"      {' '.join(key)}: {report[key]:.2f} ps in the report, not in the view")
            for key in extra[:5]:
                print(f"      {' '.join(key)}: {view[key]:.2f} ps in the view, not in the report")
            common = sorted(keys_view & keys_report)
            estimates = [key for key in common if where[key][1] == MACRO_CELL]
            if not common:
                verdict(f"{label} {group}: no figures", False, "-")
                continue

            def pessimism(key):
                difference = view[key] - report[key]
                return difference if LATER_IS_PESSIMISTIC[key[3]] else -difference

            for key in common:
                if abs(view[key] - report[key]) > TOLERANCE_PS:
                    side = "pessimistic" if pessimism(key) > 0 else "optimistic"
                    print(f"      {' '.join(key)}: {view[key]:.2f} ps in the view, {report[key]:.2f} in the report, "
                          f"view {side} by {abs(pessimism(key)):.2f} ps, {where[key][0]} ({where[key][1]})")
            for key in estimates[:5]:
                print(f"      {' '.join(key)}: estimate, {where[key][0]} is an SRAM with a typical view only")
            note = (f", {len(estimates)} estimates resting on the SRAM's typical-only view" if estimates
                    else ", none resting on the SRAM's typical-only view")

            def figures(key):
                return f"{' '.join(key)} (view {view[key]:.2f}, report {report[key]:.2f})"

            if args.one_sided:
                optimistic = min(common, key=pessimism)
                pessimistic = max(common, key=pessimism)
                print(f"      {label} {group}: view most pessimistic by {pessimism(pessimistic):.2f} ps "
                      f"at {figures(pessimistic)}")
                ok = not missing and not extra and -pessimism(optimistic) <= TOLERANCE_PS
                for side, key in (("pessimistic", pessimistic), ("optimistic", optimistic)):
                    amount = pessimism(key) if side == "pessimistic" else -pessimism(key)
                    if (side, group) not in farthest or amount > farthest[(side, group)][0]:
                        farthest[(side, group)] = (amount, f"{label}, {key[0]} {key[4]}")
                least = -pessimism(optimistic)
                verdict(f"{label} {group} ({len(common)} figures{note}, optimism allowed {TOLERANCE_PS} ps)", ok,
                        f"{least:.2f} ps optimistic at {figures(optimistic)}" if least > 0 else
                        f"none optimistic, {-least:.2f} ps pessimistic at least, at {figures(optimistic)}")
            else:
                worst = max(common, key=lambda key: abs(view[key] - report[key]))
                gap = abs(view[worst] - report[worst])
                ok = not missing and not extra and gap <= TOLERANCE_PS
                verdict(f"{label} {group} ({len(common)} figures{note}, tolerance {TOLERANCE_PS} ps)", ok,
                        f"{gap:.2f} ps at {figures(worst)}")

    # how far the corners lie apart, against which the tolerance is small
    for mode in dict.fromkeys(mode for mode, _ in views):
        corners = [corner for view_mode, corner in views if view_mode == mode]
        spans = []
        for first, second in zip(corners, corners[1:]):
            one, other = views[(mode, first)], views[(mode, second)]
            gaps = sorted(abs(one[key] - other[key]) for key in set(one) & set(other))
            if gaps:
                spans.append(f"{first} and {second} by a median of {gaps[len(gaps) // 2]:.2f} ps")
        if spans:
            print(f"      {mode} views of neighbouring corners differ {', '.join(spans)}")

    for side in ("pessimistic", "optimistic"):
        parts = [f"{group} {farthest[(side, group)][0]:.2f} ps ({farthest[(side, group)][1]})"
                 for group, _ in ARC_KINDS if (side, group) in farthest]
        if parts:
            print(f"views most {side}: {', '.join(parts)}")

    count = len(failures)
    name = "check-views, one-sided" if args.one_sided else "check-views"
    print(f"{name}: FAIL ({count} comparison{'s' * (count != 1)} failed)" if failures else f"{name}: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
