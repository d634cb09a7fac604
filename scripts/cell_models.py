# python3 scripts/cell_models.py OUT.v
# the kit ships RVT models only; LVT and SLVT cells share their function, so they get renamed copies
import glob
import os
import re
import sys

model_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
files = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
files.append(os.path.join(model_dir, "empty.v"))
if len(files) < 6:
    sys.exit(f"cell models: expected the five RVT model files and empty.v in {model_dir}")

# every file repeats the same primitives, which are kept once
primitive = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.S | re.M)
text = "".join(open(path).read() + "\n" for path in files)
primitives = {}
for match in primitive.finditer(text):
    primitives.setdefault(match.group(1), match.group(0))
cells = primitive.sub("", text)
with open(sys.argv[1], "w") as out:
    out.write("\n".join(primitives.values()) + "\n")
    for flavour in ("R", "L", "SL"):
        out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", cells))
