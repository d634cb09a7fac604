"""The top's floorplan check must refuse a PHY port that does not lie on its lane pin.

Port tx_data_0[0] is moved 0.192 um to the right in a copy of the placed top's
DEF, off the lane pin that it feeds. Run from the repository root:
    python3 tests/cases/check_floorplan_phy_off_pin.py build/flow/top/3_3_detail_place.def LEF...
"""
import re
import sys

from floorplan_case import require_refusal

good_def = sys.argv[1]
lefs = " ".join(sys.argv[2:])
text = open(good_def).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
port = re.compile(r"(- tx_data_0\[0\] \+ NET .*?\+ (?:FIXED|PLACED) \(\s*)(-?\d+)(\s+-?\d+\s*\))", re.S)
if not port.search(text):
    sys.exit("port tx_data_0[0] is not placed in " + good_def)
bad = port.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + round(0.192 * units)}{m.group(3)}", text, count=1)

require_refusal(bad, lefs, "top", "phy_off_pin", "port tx_data_0[0] on M5",
                lambda line: "tx_data_0[0]" in line or line.startswith("check_floorplan"),
                "the check passed a PHY port off its lane pin",
                "check_floorplan refused the PHY port off its lane pin, as it must")
