#!/usr/bin/env python3
"""A block's new LEF view against its released one: the same outline and the
same pins, each with its direction, use and port shapes.

    compare_lef.py RELEASED_LEF NEW_LEF

Obstructions may differ. Every difference is printed, and any fails.
"""

import re
import sys


def read_macro(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"{path}: {error.strerror}")
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if len(macros) != 1:
        raise SystemExit(f"{path}: {len(macros)} macros, where one is expected")
    name, body = macros[0]
    outline = {key: " ".join(value.split()) for key, value in re.findall(r"^  (FOREIGN|CLASS|ORIGIN|SIZE) (.*?) ;", body, re.M)}
    if "SIZE" not in outline:
        raise SystemExit(f"{path}: macro {name} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]):
                shapes.append((layer, words[0], tuple(float(value) for value in words[1:] if value != ";")))
        fields = dict(re.findall(r"^    (DIRECTION|USE|SHAPE) (\S+) ;", pin_body, re.M))
        pins[pin] = (fields, sorted(shapes))
    if not pins:
        raise SystemExit(f"{path}: macro {name} has no pins")
    return name, outline, pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    released_name, released_outline, released_pins = read_macro(sys.argv[1])
    new_name, new_outline, new_pins = read_macro(sys.argv[2])
    faults = []
    if new_name != released_name:
        faults.append(f"macro {new_name}, released as {released_name}")
    for key in sorted(set(released_outline) | set(new_outline)):
        if released_outline.get(key) != new_outline.get(key):
            faults.append(f"outline {key}: {new_outline.get(key)}, released {released_outline.get(key)}")
    for pin in sorted(set(released_pins) | set(new_pins)):
        if pin not in new_pins:
            faults.append(f"pin {pin}: missing")
        elif pin not in released_pins:
            faults.append(f"pin {pin}: not in the released view")
        elif new_pins[pin] != released_pins[pin]:
            faults.append(f"pin {pin}: {new_pins[pin]}, released {released_pins[pin]}")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        raise SystemExit(f"compare_lef: {len(faults)} differences from {sys.argv[1]}")
    print(f"compare_lef: {new_name} has the released outline ({new_outline['SIZE']}) and all {len(new_pins)} pins")


if __name__ == "__main__":
    main()
