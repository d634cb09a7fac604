#!/usr/bin/env python3
"""The fill cells that spare cells took, as the frozen table's exceptions.

    spare_frozen.py START_DEF FINAL_DEF TOML

A spare may stand only where fill stood, so any other start component that
FINAL_DEF lacks, or holds in another place or orientation, fails the script.
The removed fill is written to the 'except = [...]' line of the [frozen]
table of TOML.
"""

import re
import sys

from eco_frozen import components


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    start = components(sys.argv[1])
    final = components(sys.argv[2])
    gone = sorted(name for name, cell in start.items() if final.get(name) != cell)
    fill = [name for name in gone if "FILLER" in start[name][0]]
    others = [name for name in gone if name not in fill]
    if others:
        raise SystemExit("spare_frozen: %d cells other than fill were removed or moved: %s"
                         % (len(others), " ".join(others[:20])))
    with open(sys.argv[3]) as stream:
        text = stream.read()
    line = "except = [%s]" % ", ".join('"%s"' % name for name in fill)
    text, count = re.subn(r"(?m)^except = \[.*\]$", lambda _: line, text)
    if count != 1:
        raise SystemExit("spare_frozen: %s has no single except line" % sys.argv[3])
    with open(sys.argv[3], "w") as stream:
        stream.write(text)
    print("spare_frozen: %d fill cells listed in %s" % (len(fill), sys.argv[3]))


if __name__ == "__main__":
    main()
