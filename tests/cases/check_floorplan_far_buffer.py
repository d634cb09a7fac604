"""The floorplan check must refuse a lane whose rx_data[5] buffer stands 21.6 um above its pin.

Run from the repository root after the lane is placed:
    python3 tests/cases/check_floorplan_far_buffer.py build/flow/lane/3_3_detail_place.def
"""
import re
import sys

from floorplan_case import LANE_LEFS, require_refusal

good_def = sys.argv[1] if len(sys.argv) > 1 else "build/flow/lane/3_3_detail_place.def"
lefs = LANE_LEFS

text = open(good_def).read()
net = re.search(r"^\s*- rx_data\[5\] \( PIN rx_data\[5\] \) \( (\S+) A \)", text, re.M)
if not net:
    sys.exit("rx_data[5] meets no single buffer in " + good_def)
buffer = re.escape(net.group(1))
place = re.compile(r"(^\s*- " + buffer + r" \S+ .*?\+ (?:PLACED|FIXED) \(\s*)(-?\d+)\s+(-?\d+)", re.M)
if not place.search(text):
    sys.exit(f"{net.group(1)} is not placed in {good_def}")
bad = place.sub(lambda m: f"{m.group(1)}{m.group(2)} {int(m.group(3)) + 21600}", text, count=1)

require_refusal(bad, lefs, "lane", "far_buffer", "PHY pin rx_data[5] has its buffer",
                lambda line: line.startswith(("FAIL", "check_floorplan")),
                "the check passed a lane with the rx_data[5] buffer far from its pin",
                "check_floorplan refused the far buffer, as it must")
