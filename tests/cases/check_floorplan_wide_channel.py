"""The top's floorplan check must refuse a channel wider than 12 um between lanes.

Lane 1 is moved 3 um to the right in a copy of the placed top's DEF, which widens
the channel before it to about 13 um and narrows the one after it. Run from the repository root:
    python3 tests/cases/check_floorplan_wide_channel.py build/flow/top/3_3_detail_place.def LEF...
"""
import re
import sys

from floorplan_case import require_refusal

good_def = sys.argv[1]
lefs = " ".join(sys.argv[2:])
text = open(good_def).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
lane = re.compile(r"(- g_lane\\\[1\\\]\.u_lane lsi_lane \+ (?:FIXED|PLACED|FIRM) \(\s*)(-?\d+)(\s+-?\d+\s*\))")
if not lane.search(text):
    sys.exit("lane 1 is not placed in " + good_def)
bad = lane.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + 3 * units}{m.group(3)}", text, count=1)

require_refusal(bad, lefs, "top", "wide_channel", "um before g_lane",
                lambda line: "channel" in line or line.startswith("check_floorplan"),
                "the check passed a 13 um channel before lane 1",
                "check_floorplan refused the wide channel, as it must")
