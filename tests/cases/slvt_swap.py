# python3 tests/cases/slvt_swap.py DEF OUT
# turns every third logic cell of a layout to its SLVT twin, a share of about 30%
import re
import sys

count = 0


def swap(match):
    global count
    count += 1
    return match.group(1) + "SL" if count % 3 == 0 else match.group(0)


text = open(sys.argv[1]).read()
head, components, tail = re.split(r"(?=^COMPONENTS )|(?<=END COMPONENTS)", text, maxsplit=2, flags=re.M)
components = re.sub(r"(- \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)(?:R|L)\b", swap, components)
open(sys.argv[2], "w").write(head + components + tail)
print(f"slvt_swap: {count // 3} of {count} cells turned SLVT")
