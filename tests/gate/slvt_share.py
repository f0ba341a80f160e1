import argparse
import re
import sys

# share of SLVT cells among the standard cells of a netlist; tap, filler and
# decap cells carry no logic and the SRAMs are not standard cells, so neither counts
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--limit", type=float, default=28.0, help="largest share in percent")
args = parser.parse_args()

masters = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S", open(args.netlist).read(), re.M)
cells = [master for master in masters if not re.match(r"(TAPCELL|FILLER|DECAP)", master)]
if not cells:
    sys.exit(f"FAIL: no standard cells in {args.netlist}")

counts = {}
for master in cells:
    vt = master.rsplit("_", 1)[1]
    counts[vt] = counts.get(vt, 0) + 1

flavours = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("SRAM", "SRAM"))
for vt, name in flavours:
    print(f"{name:5s} {counts.get(vt, 0):8d}  {100.0 * counts.get(vt, 0) / len(cells):5.1f}%")
other = len(cells) - sum(counts.get(vt, 0) for vt, _ in flavours)
if other:
    print(f"other {other:8d}")

share = 100.0 * counts.get("SL", 0) / len(cells)
print(f"SLVT share {share:.1f}% of {len(cells)} cells, limit {args.limit:.1f}%")
if share > args.limit:
    print("slvt check: FAIL")
    sys.exit(1)
print("slvt check: PASS")
