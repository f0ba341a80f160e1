import argparse
import re
import sys

# walk each scan chain of a netlist from its scan_in port to its scan_out port,
# through buffers and inverters, counting flip-flops and inversions
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--out", required=True, help="a line per chain: index, flip-flops, inversions")
args = parser.parse_args()

text = open(args.netlist).read()
instance_pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")

scan_flops = set()
scan_inputs = {}
drives = {}
for master, name, pins in instance_pattern.findall(text):
    connections = {pin: net.strip() for pin, net in pin_pattern.findall(pins)}
    if master.startswith("SDFH"):
        scan_flops.add(name)
        scan_inputs.setdefault(connections.get("SI"), []).append((name, connections.get("QN")))
    elif re.match(r"(BUF|HB)\w*_ASAP7", master):
        drives.setdefault(connections.get("A"), []).append((connections.get("Y"), 0))
    elif re.match(r"(CK)?INV\w*_ASAP7", master):
        drives.setdefault(connections.get("A"), []).append((connections.get("Y"), 1))


def next_links(net, end):
    """Flip-flops whose SI the net reaches through buffers and inverters, and the end port."""
    found = []
    frontier = [(net, 0)]
    visited = set()
    while frontier:
        following = []
        for here, parity in frontier:
            if here in visited:
                continue
            visited.add(here)
            if here == end:
                found.append((None, None, parity))
            for name, output in scan_inputs.get(here, []):
                found.append((name, output, parity))
            for output, inverts in drives.get(here, []):
                following.append((output, parity ^ inverts))
        frontier = following
    return found


errors = 0
seen = set()
lines = []
print("chain  flip-flops  inversions  end")
for chain in range(args.chains):
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    flops = 0
    inversions = 0
    trouble = ""
    while True:
        links = next_links(net, end)
        if len(links) != 1:
            trouble = f"net {net} leads to {len(links)} scan inputs or ends"
            break
        name, net, parity = links[0]
        inversions += parity
        if name is None:
            break
        if name in seen:
            trouble = f"{name} reached twice"
            break
        seen.add(name)
        flops += 1
        inversions += 1
    print(f"{chain:5d}  {flops:10d}  {inversions:10d}  {trouble or end}")
    if trouble:
        errors += 1
    lines.append(f"{chain} {flops} {inversions}")

print(f"{len(scan_flops)} scan flip-flops, {len(seen)} of them in the chains")
if len(seen) != len(scan_flops):
    print(f"FAIL: {len(scan_flops) - len(seen)} scan flip-flops in no chain")
    errors += 1
if errors:
    print("FAIL: chains broken in the netlist")
open(args.out, "w").write("\n".join(lines) + "\n")
sys.exit(1 if errors else 0)
