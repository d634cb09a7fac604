"""The top's floorplan check must refuse a PHY port that does not lie on its lane pin.

Port tx_data_0[0] is moved 0.192 um to the right in a copy of the placed top's
DEF, off the lane pin that it feeds. Run from the repository root:
    python3 tests/cases/check_floorplan_phy_off_pin.py build/flow/top/3_3_detail_place.def LEF...
"""
import os
import re
import subprocess
import sys
import tempfile

good_def = sys.argv[1]
lefs = " ".join(sys.argv[2:])
text = open(good_def).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
port = re.compile(r"(- tx_data_0\[0\] \+ NET .*?\+ (?:FIXED|PLACED) \(\s*)(-?\d+)(\s+-?\d+\s*\))", re.S)
if not port.search(text):
    sys.exit("port tx_data_0[0] is not placed in " + good_def)
bad = port.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + round(0.192 * units)}{m.group(3)}", text, count=1)

with tempfile.TemporaryDirectory() as folder:
    bad_def = os.path.join(folder, "phy_off_pin.def")
    open(bad_def, "w").write(bad)
    run = subprocess.run(
        ["openroad", "-no_init", "-no_splash", "-exit", "scripts/check_floorplan.tcl"],
        env=dict(os.environ, LEFS=lefs, DEF=bad_def, LEVEL="top"),
        capture_output=True, text=True)

output = run.stdout + run.stderr
expected = "port tx_data_0[0] on M5"
print("\n".join(line for line in output.splitlines() if "tx_data_0[0]" in line or line.startswith("check_floorplan")))
if run.returncode == 0 or expected not in output:
    sys.exit("the check passed a PHY port off its lane pin")
print("check_floorplan refused the PHY port off its lane pin, as it must")
