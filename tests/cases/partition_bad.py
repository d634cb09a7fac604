# python3 tests/cases/partition_bad.py LANE_DEF TOP_DEF OUT_DIR
# a lane with half of its logic cells gone (utilization far under 45%), and a top with
# lane 7 moved 4 um to the right (a channel over 12 um)
import os
import re
import sys

lane_def, top_def, out_dir = sys.argv[1:4]
os.makedirs(out_dir, exist_ok=True)

text = open(lane_def).read()
head, components, tail = re.split(r"(?=^COMPONENTS )|(?<=END COMPONENTS)", text, maxsplit=2, flags=re.M)
lines = components.split("\n")
kept = [line for number, line in enumerate(lines)
        if number % 2 or not re.match(r"\s+- \S+ (?!TAPCELL)\w+_ASAP7_75t_", line)]
kept[0] = re.sub(r"\d+", str(sum(1 for line in kept if re.match(r"\s+- ", line))), kept[0], count=1)
open(os.path.join(out_dir, "lane.def"), "w").write(head + "\n".join(kept) + tail)

text = open(top_def).read()
text, moved = re.subn(r"(- g_lane\\\[7\\\]\.u_lane lsi_lane \+ (?:FIXED|PLACED) \( )(\d+)",
                      lambda match: match.group(1) + str(int(match.group(2)) + 4000), text)
if moved != 1:
    sys.exit("partition_bad: lane 7 not found in " + top_def)
open(os.path.join(out_dir, "top.def"), "w").write(text)
