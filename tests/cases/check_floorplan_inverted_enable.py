"""The floorplan check must refuse a lane with one scan flip-flop's SE behind an inverter.

Run from the repository root after the lane is placed:
    python3 tests/cases/check_floorplan_inverted_enable.py build/flow/lane/3_3_detail_place.def
"""
import re
import sys

from floorplan_case import LANE_LEFS, require_refusal

good_def = sys.argv[1] if len(sys.argv) > 1 else "build/flow/lane/3_3_detail_place.def"
lefs = LANE_LEFS

text = open(good_def).read()
pin = re.search(r"^(\s*- \S+ .*?)\( (\S+) SE \)", text, re.M)
if not pin:
    sys.exit("no scan flip-flop SE pin on a net in " + good_def)
flop = pin.group(2)
place = re.search(r"^\s*- " + re.escape(flop) + r" \S+ \+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)
if not place:
    sys.exit(f"{flop} is not placed in {good_def}")

# the flip-flop's SE moves to a new net behind an inverter fed from its old net
start, end = pin.span()
text = text[:start] + pin.group(1) + "( case_inverter A )" + text[end:]
text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) + 1} ;", text, count=1, flags=re.M)
text = text.replace("END COMPONENTS", f"    - case_inverter INVx1_ASAP7_75t_R + PLACED ( {place.group(1)} {place.group(2)} ) "
                    f"{place.group(3)} ;\nEND COMPONENTS", 1)
text = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + 1} ;", text, count=1, flags=re.M)
text = text.replace("END NETS", f"    - case_enable ( case_inverter Y ) ( {flop} SE ) + USE SIGNAL ;\nEND NETS", 1)

require_refusal(text, lefs, "lane", "inverted_enable", "SE is driven from 'inverted scan_en'",
                lambda line: "inverted" in line or line.startswith("check_floorplan"),
                f"the check passed a lane with the SE of {flop} behind an inverter",
                "check_floorplan refused the inverted scan enable, as it must")
