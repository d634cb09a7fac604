"""A SPEF in which one net carries 50 fF more, which the drop-in check on the
netlist and SPEF view must refuse. The damaged copy is a new file, because
the hand-off SPEF is a hard link to the flow's own.

Usage: python3 handoff_spef_heavy_net.py GOOD.spef BAD.spef NET
"""
import os
import re
import sys

EXTRA_PF = 0.05

good, bad, net = sys.argv[1:4]
if os.path.exists(bad) and os.path.samefile(good, bad):
    sys.exit(f"{bad} is {good}")
with open(good) as handle:
    text = handle.read()
names = dict(re.findall(r"^\*(\d+) (\S+)$", text.split("*PORTS")[0], flags=re.M))
index = next((key for key, name in names.items() if name == net), None)
reference = f"*{index}" if index else net
match = re.search(r"^\*D_NET " + re.escape(reference) + r" \S+\n.*?^\*CAP\n1 (\S+) (\S+)$", text, flags=re.M | re.S)
if not match:
    sys.exit(f"{good}: no net {net} with a capacitance")
load = float(match.group(2)) + EXTRA_PF
text = text[:match.start(2)] + f"{load:g}" + text[match.end(2):]
with open(bad, "w") as handle:
    handle.write(text)
print(f"{bad}: {net} loaded with {EXTRA_PF * 1000:g} fF more")
