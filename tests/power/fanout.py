"""Cells of the final netlist and the units that their output reaches, shared by decoder_breakdown.py
and idle_power.py."""
import gzip
import re
from collections import defaultdict

NONE = "(unattributed)"
BUFFERS = ("BUF", "INV", "HB")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def plain(name):
    return name.replace("\\", "").strip()


def is_named(name):
    """Cells that synthesis and the layout left under a unit's name; the rest are shared by fan-out."""
    return "." in name and not re.match(r"^(clkbuf_|clknet_|hold|rebuffer|remap|load_slew|input|output)\d*", name)


class Netlist:
    """Masters, driven nets and loads of every cell, with pin directions from Liberty."""

    def __init__(self, netlist, libs, fail):
        self.outputs = defaultdict(set)
        self.clock_pins = defaultdict(set)
        self.sequential = set()
        for path in libs:
            self._read_liberty(path)
        if not self.outputs:
            fail("no output pins in the Liberty files")

        text = read_text(netlist)
        body = text[text.find(";") + 1:]
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
        self.master_of = {}
        self.drives = defaultdict(list)
        self.loads = defaultdict(list)
        for m in instance.finditer(body):
            master, name = m.group(1), plain(m.group(2))
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            if master not in self.outputs:
                fail(f"cell {master} of {name} is in no Liberty file")
            self.master_of[name] = master
            for pin, net in connection.findall(m.group(3)):
                net = plain(net)
                if not net or "'" in net:
                    continue
                if pin in self.outputs[master]:
                    self.drives[name].append(net)
                else:
                    self.loads[net].append((name, pin))
        if not self.master_of:
            fail(f"no cells in {netlist}")
        for high, low, name in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
            bits = [name] if not high else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            for bit in bits:
                self.loads[bit].append(("port", "PAD"))

    def _read_liberty(self, path):
        cell = None
        pin = None
        for line in read_text(path).splitlines():
            m = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if m:
                cell, pin = m.group(1), None
                continue
            m = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if m and cell:
                pin = m.group(1)
                continue
            if cell and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                self.sequential.add(cell)
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                self.outputs[cell].add(pin)
            if cell and pin and re.match(r"\s*clock\s*:\s*true", line):
                self.clock_pins[cell].add(pin)
            if cell and re.match(r"\s*memory\s*\(", line):
                self.sequential.add(cell)


class Reach:
    """Share of each group in what a cell's output reaches through logic, in proportion to its fan-out.

    Registers, clock gates, macros, named cells other than buffers and the output ports end a path
    and take the group that group_of gives their name ("port" for a port); a cell whose output
    reaches none of them is NONE's alone."""

    def __init__(self, netlist, group_of):
        self.netlist = netlist
        self.group_of = group_of
        self.shares = {}

    def endpoint(self, sink):
        master = self.netlist.master_of.get(sink, "")
        if sink == "port":
            return {self.group_of("port"): 1.0}
        if (master in self.netlist.sequential or master.startswith("ICG")
                or (is_named(sink) and not master.startswith(BUFFERS))):
            return {self.group_of(sink): 1.0}
        return None

    def __call__(self, start):
        drives, loads, shares = self.netlist.drives, self.netlist.loads, self.shares
        stack = [start]
        visiting = set()
        while stack:
            cell = stack[-1]
            if cell in shares:
                stack.pop()
                continue
            pending = []
            for net in drives.get(cell, ()):
                for sink, pin in loads.get(net, ()):
                    if self.endpoint(sink) is None and sink not in shares and sink not in visiting:
                        pending.append(sink)
            if pending:
                visiting.add(cell)
                stack.extend(pending)
                continue
            total = defaultdict(float)
            count = 0
            for net in drives.get(cell, ()):
                for sink, pin in loads.get(net, ()):
                    share = self.endpoint(sink)
                    if share is None:
                        share = shares.get(sink, {})
                    for group, weight in share.items():
                        total[group] += weight
                    count += 1 if share else 0
            shares[cell] = {g: w / count for g, w in total.items()} if count else {NONE: 1.0}
            visiting.discard(cell)
            stack.pop()
        return shares[start]
