"""A chip-level netlist that holds the block alone, every pin on a chip port of its own name,
and the chip's parasitics of those nets.

Usage: python3 chip_netlist.py BLOCK.lef OUT.v OUT.spef

The chip's nets have no wire, since each port stands for the block pin that
it joins. Each is written as a 1 milliohm resistor from the port to the block
pin, so that the timer joins the port to the block's own extracted net at
that pin, as it would a chip net that the chip's extraction gives.
"""
import re
import sys


SPEF_HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "hirson_lsi_chip"
*DATE ""
*VENDOR ""
*PROGRAM "scripts/handoff/chip_netlist.py"
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY
"""
SPEF_DIRECTIONS = {"input": "I", "output": "O", "inout": "B"}


def bits(name, entry):
    if not entry["bits"]:
        return [name]
    return [f"{name}[{index}]" for index in sorted(entry["bits"])]


def write_spef(ports, out_path):
    lines = [SPEF_HEADER, "*PORTS"]
    for name, entry in ports.items():
        lines += [f"{bit} {SPEF_DIRECTIONS[entry['direction']]}" for bit in bits(name, entry)]
    for name, entry in ports.items():
        direction = SPEF_DIRECTIONS[entry["direction"]]
        for bit in bits(name, entry):
            lines += ["", f"*D_NET {bit} 0", "*CONN", f"*P {bit} {direction}", f"*I u_block:{bit} {direction}",
                      "*RES", f"1 {bit} u_block:{bit} 0.001", "*END"]
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(lef_path, out_path, spef_path):
    with open(lef_path) as handle:
        text = handle.read()
    ports = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", match.group(2))
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", match.group(2)).group(1).lower()
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", match.group(1))
        name, index = (bit.group(1), int(bit.group(2))) if bit else (match.group(1), None)
        entry = ports.setdefault(name, {"direction": direction, "bits": []})
        if index is not None:
            entry["bits"].append(index)
    if not ports:
        sys.exit(f"{lef_path}: no pins")
    lines = ["module hirson_lsi_chip ("]
    lines.append(",\n".join(f"  {name}" for name in ports))
    lines.append(");")
    for name, entry in ports.items():
        width = f" [{max(entry['bits'])}:{min(entry['bits'])}]" if entry["bits"] else ""
        lines.append(f"  {entry['direction']}{width} {name};")
    lines.append("  hirson_lsi u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    write_spef(ports, spef_path)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
