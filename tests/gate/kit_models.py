import argparse
import glob
import os
import re

# the kit has RVT models only, and the LVT, SLVT and SRAM-flavour cells differ
# from them in name alone, so their modules are renamed copies; the primitives
# stay single
parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
parser.add_argument("--out", required=True)
args = parser.parse_args()

sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
sources.append(os.path.join(args.kit, "empty.v"))
if len(sources) < 6:
    raise SystemExit(f"cell models missing in {args.kit}")

text = "".join(open(path).read() + "\n" for path in sources)
modules = re.findall(r"^module\s.*?^endmodule", text, re.M | re.S)

with open(args.out, "w") as out:
    out.write(text)
    for vt in ("L", "SL", "SRAM"):
        for module in modules:
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", module) + "\n\n")

print(f"{len(modules)} cell models, each also as LVT, SLVT and SRAM, in {args.out}")
