"""Runs the floorplan check on a changed copy of a placed DEF, which it must refuse."""
import os
import subprocess
import sys
import tempfile

PLATFORM_LEF = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
LANE_LEFS = " ".join(os.path.join(PLATFORM_LEF, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef"))


def require_refusal(text, lefs, level, name, expected, shown, passed, refused):
    with tempfile.TemporaryDirectory() as folder:
        bad_def = os.path.join(folder, name + ".def")
        open(bad_def, "w").write(text)
        run = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", "scripts/check_floorplan.tcl"],
            env=dict(os.environ, LEFS=lefs, DEF=bad_def, LEVEL=level),
            capture_output=True, text=True)
    output = run.stdout + run.stderr
    print("\n".join(line for line in output.splitlines() if shown(line)))
    if run.returncode == 0 or expected not in output:
        sys.exit(passed)
    print(refused)
