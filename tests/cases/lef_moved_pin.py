"""A copy of a LEF view with one pin moved 0.144 um to the right, which the
LEF comparison must refuse.

    python3 tests/cases/lef_moved_pin.py GOOD_LEF BAD_LEF PIN
"""
import re
import sys

good, bad, pin = sys.argv[1:4]
text = open(good).read()
block = re.compile(r"(^  PIN " + re.escape(pin) + r"\n.*?RECT\s+)(\S+)(\s+\S+\s+)(\S+)", re.M | re.S)
if not block.search(text):
    sys.exit(f"{good} has no pin {pin} with a RECT")
text = block.sub(lambda m: f"{m.group(1)}{float(m.group(2)) + 0.144:.3f}{m.group(3)}{float(m.group(4)) + 0.144:.3f}", text, count=1)
open(bad, "w").write(text)
print(f"{bad}: pin {pin} moved 0.144 um")
