# python3 tests/cases/scan_enable_cut.py NETLIST OUT
# ties the scan enable of one flip-flop in the middle of the netlist low, so that its chain
# takes functional data there; the chain still traces, and the shift simulation must refuse it
import re
import sys

text = open(sys.argv[1]).read()
flops = list(re.finditer(r"^\s*SDFHx\d+_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S))
if not flops:
    sys.exit(f"scan_enable_cut: no scan flip-flop in {sys.argv[1]}")
flop = flops[len(flops) // 2]
enable = re.search(r"\.SE\([^)]*\)", flop.group(0))
start = flop.start() + enable.start()
text = text[:start] + ".SE(1'b0)" + text[flop.start() + enable.end():]
open(sys.argv[2], "w").write(text)
print(f"scan_enable_cut: SE of {flop.group(1).strip()} tied low")
