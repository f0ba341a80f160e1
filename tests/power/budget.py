"""The specification's idle budget at SS and the row of each cell, shared by idle_power.py and
idle_activity.py."""
import re
from collections import defaultdict

from fanout import is_named

# the specification's idle budget at SS, in mW; leakage is its own row, the other rows are
# the dynamic power of the cells that each takes
BUDGET = (
    ("standard-cell leakage", 0.09),
    ("clock root, trunks and always-on registers", 0.06),
    ("gated trees", 0.04),
    ("decoder", 0.06),
    ("writer and banks", 0.06),
    ("other units and repair buffers", None),
)
LEAKAGE, ROOT, GATED, DECODER, WRITER, OTHER = (row for row, _ in BUDGET)
CLOCK_BUFFER = re.compile(r"^(clkbuf_|sram_clock_)")
WRITER_NAME = re.compile(r"^(u_writer|u_bank|u_buf\[\d+\])\.")


def unit_row(name):
    """Row of the logic of a named unit, or of the unit whose register, gate, macro or port a path ends at."""
    if name.startswith("u_ncp."):
        return DECODER
    if WRITER_NAME.match(name):
        return WRITER
    return OTHER



class Clock:
    """The clock network of the netlist: the root of each clock buffer's tree, the source gates, and
    the registers that no gate stops."""

    def __init__(self, netlist, fail):
        self.netlist = netlist
        driver, self.inputs = {}, defaultdict(dict)
        for cell, nets in netlist.drives.items():
            for net in nets:
                driver[net] = cell
        for net, loads in netlist.loads.items():
            for cell, pin in loads:
                self.inputs[cell][pin] = net
        self.driver = driver
        self.roots = {name: self.root(self.inputs[name].get("A")) for name, master in netlist.master_of.items()
                      if CLOCK_BUFFER.match(name) and re.match(r"(BUF|HB)\w*_ASAP7", master)}
        if not self.roots:
            fail("no clock buffers in the netlist")
        # a source gate takes its clock from a port, every other gate from the OR or a gate below it
        self.gates = {}
        for name, master in netlist.master_of.items():
            if master.startswith("ICG"):
                unit = re.sub(r"\.u_cell$", "", name)
                self.gates[unit] = ROOT if self.root(self.inputs[name].get("CLK")).startswith("port ") else GATED
        self.always_on = set()
        for name, master in netlist.master_of.items():
            if master in netlist.sequential and not master.startswith(("ICG", "fakeram")):
                for pin in netlist.clock_pins[master]:
                    if self.gates.get(self.root(self.inputs[name].get(pin))) != GATED:
                        self.always_on.add(name)

    def root(self, net):
        """The gate, the OR or the port that the tree above a net starts from."""
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            cell = self.driver[net]
            master = self.netlist.master_of[cell]
            if CLOCK_BUFFER.match(cell) and re.match(r"(BUF|HB)\w*_ASAP7", master):
                net = self.inputs[cell].get("A")
                continue
            if master.startswith("ICG") or (master.startswith("OR") and cell.startswith("u_clk.")):
                return re.sub(r"\.u_cell$", "", cell)
            break
        return f"port {net}"

    def gate_of(self, name):
        """The gate whose own cells a cell is among, if any."""
        unit = name.rsplit(".", 1)[0]
        return unit if unit in self.gates else None


def budget_shares(name, clock, reach):
    """Share of each budget row in the dynamic power of one cell."""
    gate = clock.gate_of(name)
    if gate:
        return {clock.gates[gate]: 1.0}
    if name in clock.roots:
        root = clock.roots[name]
        return {GATED if clock.gates.get(root) == GATED else ROOT: 1.0}
    if name.startswith("u_clk.") or name in clock.always_on:
        return {ROOT: 1.0}
    if is_named(name):
        return {unit_row(name): 1.0}
    shares = defaultdict(float)
    for row, weight in reach(name).items():
        shares[row if row in (DECODER, WRITER) else OTHER] += weight
    return shares


def branch_of(name, clock):
    """The branch of a clock row that a cell belongs to."""
    if clock.gate_of(name):
        return "source gates" if clock.gates[clock.gate_of(name)] == ROOT else "the gates' own cells"
    if name in clock.roots:
        return f"tree below {clock.roots[name]}"
    if name.startswith("u_clk."):
        return "clock and reset unit, other cells"
    return "always-on registers in other units"
