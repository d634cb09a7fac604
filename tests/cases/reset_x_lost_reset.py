# python3 tests/cases/reset_x_lost_reset.py OUT_DIR
# copies the RTL with the reset of the generator input's beat count taken out, so that
# axis_tready stays unknown after reset; the four-state check must refuse it
import glob
import os
import re
import sys

out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)
for path in sorted(glob.glob("rtl/*.sv")):
    text = open(path).read()
    if os.path.basename(path) == "gen_input.sv":
        text, count = re.subn(r"^\s*held\s*<=\s*'0;\n", "", text, count=1, flags=re.M)
        if count != 1:
            sys.exit("reset_x_lost_reset: the reset of held in gen_input.sv was not found")
    open(os.path.join(out_dir, os.path.basename(path)), "w").write(text)
