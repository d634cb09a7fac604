# python3 tests/cases/skew_slow_rx_bit.py SPEF OUT NET
# loads one net of a SPEF with 250 fF more, so that the bit it carries arrives late
import re
import sys

spef, out, net = sys.argv[1:4]
text = open(spef).read()
names = dict(re.findall(r"^\*(\d+) (\S+)$", text.split("*PORTS")[0], flags=re.M))
index = next((key for key, name in names.items() if name == net), None)
reference = f"*{index}" if index else net
match = re.search(r"^\*D_NET " + re.escape(reference) + r" \S+\n.*?^\*CAP\n1 (\S+) (\S+)$", text, flags=re.M | re.S)
if not match:
    sys.exit(f"skew_slow_rx_bit: no net {net} with a capacitance in {spef}")
load = float(match.group(2)) + 0.25
text = text[:match.start(2)] + f"{load:g}" + text[match.end(2):]
open(out, "w").write(text)
print(f"skew_slow_rx_bit: {net} loaded with 0.25 pF more")
