"""The floorplan check must refuse a lane whose rx_data[0] pin sits on the top edge.

Run from the repository root after the lane is placed:
    python3 tests/cases/check_floorplan_bad_pin.py build/flow/lane/3_3_detail_place.def
"""
import re
import sys

from floorplan_case import LANE_LEFS, require_refusal

good_def = sys.argv[1] if len(sys.argv) > 1 else "build/flow/lane/3_3_detail_place.def"
lefs = LANE_LEFS

text = open(good_def).read()
die_top = max(int(y) for y in re.findall(r"\(\s*-?\d+\s+(\d+)\s*\)", re.search(r"DIEAREA[^;]*;", text).group(0)))
pin = re.compile(r"(- rx_data\[0\] \+ NET.*?\+ (?:PLACED|FIXED) \(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s*)N\b", re.S)
if not pin.search(text):
    sys.exit("rx_data[0] has no placed pin in " + good_def)
bad = pin.sub(lambda m: f"{m.group(1)}{m.group(2)} {die_top}{m.group(4)}S", text, count=1)

require_refusal(bad, lefs, "lane", "bad_pin", "PHY pin rx_data[0] is not on the bottom edge",
                lambda line: line.startswith(("FAIL", "check_floorplan")),
                "the check passed a lane with rx_data[0] on the top edge",
                "check_floorplan refused the moved pin, as it must")
