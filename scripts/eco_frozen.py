#!/usr/bin/env python3
"""The cells that an ECO removed or moved, as the frozen table's exceptions.

    eco_frozen.py START_DEF FINAL_DEF TOML

Every component of START_DEF that FINAL_DEF lacks or holds in another place
or orientation, fill and taps aside, is written to the 'except = [...]' line
of the [frozen] table of TOML, which must have one.
"""

import re
import sys


def components(path):
    names = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*- (\S+) (\S+)(?:.*PLACED \( (-?\d+) (-?\d+) \) (\S+))?", line)
                if match:
                    names[match.group(1).replace("\\", "")] = (match.group(2), match.group(3, 4, 5))
    return names


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    start = components(sys.argv[1])
    final = components(sys.argv[2])
    kept = {name: cell for name, cell in start.items() if not re.search(r"FILLER|TAPCELL", cell[0])}
    removed = sorted(name for name in kept if name not in final)
    moved = sorted(name for name, cell in kept.items() if name in final and final[name][1] != cell[1])
    with open(sys.argv[3]) as stream:
        text = stream.read()
    line = "except = [%s]" % ", ".join('"%s"' % name for name in removed + moved)
    text, count = re.subn(r"(?m)^except = \[.*\]$", lambda _: line, text)
    if count != 1:
        raise SystemExit("eco_frozen: %s has no single except line" % sys.argv[3])
    with open(sys.argv[3], "w") as stream:
        stream.write(text)
    print("eco_frozen: %d removed and %d moved cells listed" % (len(removed), len(moved)))


if __name__ == "__main__":
    main()
