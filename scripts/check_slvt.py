# python3 scripts/check_slvt.py LEVEL DEF LIMIT
# share of SLVT cells (_SL masters) among the standard cells of one level;
# taps, fillers and decaps are left out, hardened blocks and macros too
import re
import sys

from layout_files import read_def

level, def_path, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
design = read_def(def_path)

counts = {"R": 0, "L": 0, "SL": 0}
for component in design["components"]:
    flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", component["master"])
    if not flavour or re.match(r"(TAPCELL|FILLER|DECAP)", component["master"]):
        continue
    counts[flavour.group(1)] += 1
cells = sum(counts.values())
if cells == 0:
    sys.exit(f"slvt {level}: no standard cells in {def_path}")

share = counts["SL"] / cells
print(f"slvt {level}: {counts['SL']} SLVT, {counts['L']} LVT, {counts['R']} RVT of {cells} cells, "
      f"SLVT share {100 * share:.1f}% (limit {100 * limit:.0f}%) in {def_path}")
if share > limit:
    sys.exit(f"slvt {level}: FAIL, SLVT share {100 * share:.1f}% is over {100 * limit:.0f}%")
print(f"slvt {level}: passes")
