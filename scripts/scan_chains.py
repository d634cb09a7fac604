# python3 scripts/scan_chains.py --top NAME --clocks "CLOCK_OF_CHAIN_0 ..." --out FILE.svh NETLIST...
# chains pass through buffers, inverters and instances of the modules of the netlists given
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CLOCK_GROUPS = ["core_clk", "rx_fclk", "tx_clk", "pclk"]

instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[\w$]+(?:\s*\[\d+\])?)?\s*\)")
port_pattern = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)


def fail(text):
    sys.exit(f"scan chains: {text}")


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression[1:-1].split(",")]
    return [expression]


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        for direction, _, high, low, names in port_pattern.findall(body):
            for port in names.split(","):
                self.ports[port.strip()] = (direction, int(high) if high else None, int(low) if low else None)
        self.instances = []
        self.loads = {}
        for cell, name, pins in instance_pattern.findall(body):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            connections = {pin: expression for pin, expression in pin_pattern.findall(pins) if expression}
            self.instances.append((cell, name, connections))

    def connect(self, modules):
        for cell, name, connections in self.instances:
            block = modules.get(cell)
            for pin, expression in connections.items():
                if block is not None:
                    direction, high, low = block.ports.get(pin, ("input", None, None))
                    width = 1 if high is None else abs(high - low) + 1
                    wires = bits(expression)
                    if len(wires) != width:
                        fail(f"{name}.{pin} joins {len(wires)} wires to {width} bits")
                    for offset, wire in enumerate(wires):
                        index = pin if high is None else f"{pin}[{high - offset if high >= low else high + offset}]"
                        if direction != "output":
                            self.add_load(wire, (cell, name, index, connections))
                elif pin not in OUTPUT_PINS:
                    self.add_load(expression, (cell, name, pin, connections))

    def add_load(self, wire, entry):
        self.loads.setdefault(re.sub(r"\s+", "", wire), []).append(entry)


def parse(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = Module(match.group(1), match.group(0))
    for module in modules.values():
        module.connect(modules)
    return modules


def output_of(cell, connections):
    for pin in ("Y", "QN", "Q"):
        if pin in connections:
            return re.sub(r"\s+", "", connections[pin])
    return None


def trace(modules, module, index, cache):
    key = (module.name, index)
    if key in cache:
        return cache[key]
    wire = f"scan_in[{index}]"
    target = f"scan_out[{index}]"
    length = inversions = own = 0
    seen = set()
    while wire != target:
        steps = next_steps(modules, module, index, wire, 0, cache)
        if not steps:
            fail(f"{module.name} chain {index} stops at net {wire} after {length} flip-flops")
        if len(steps) > 1:
            fail(f"{module.name} chain {index} forks at net {wire} into {', '.join(step[3] for step in steps)}")
        wire, flops, inverts, name, own_flops = steps[0]
        if name in seen:
            fail(f"{module.name} chain {index} loops at {name}")
        seen.add(name)
        length += flops
        inversions += inverts
        own += own_flops
    cache[key] = (length, inversions, own)
    return cache[key]


# the next flip-flops, chain blocks or scan output that a net reaches through buffers and inverters
def next_steps(modules, module, index, wire, inverts, cache, depth=0):
    if wire == f"scan_out[{index}]" and depth:
        return [(wire, 0, inverts, "scan_out", 0)]
    found = []
    for cell, name, pin, connections in module.loads.get(wire, []):
        inner = re.fullmatch(r"scan_in\[(\d+)\]", pin)
        if cell in modules and inner:
            inner_index = int(inner.group(1))
            inner_length, inner_inversions, _ = trace(modules, modules[cell], inner_index, cache)
            outputs = bits(connections["scan_out"])
            out = re.sub(r"\s+", "", outputs[len(outputs) - 1 - inner_index])
            found.append((out, inner_length, inverts + inner_inversions, name, 0))
        elif pin == "SI" and cell.startswith("SDFH"):
            found.append((output_of(cell, connections), 1, inverts + 1, name, 1))
        elif re.match(r"(BUF|HB|INV|CKINVDC)", cell) and pin == "A" and depth < 40:
            inverted = inverts + (1 if re.match(r"(INV|CKINVDC)", cell) else 0)
            found += next_steps(modules, module, index, output_of(cell, connections), inverted, cache, depth + 1)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True, help="the clock of each chain, from chain 0 on")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = parse(arguments.netlists)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
    top = modules[arguments.top]

    chains = list(enumerate(arguments.clocks.split()))
    for index, clock in chains:
        if clock not in CLOCK_GROUPS:
            fail(f"chain {index} names clock {clock}, not one of {CLOCK_GROUPS}")

    cache = {}
    results = [(index, clock) + trace(modules, top, index, cache) for index, clock in chains]

    for index, clock, length, inversions, own in results:
        print(f"chain {index}: {clock}, {length} flip-flops, {'inverting' if inversions % 2 else 'true'}")

    # every scan flip-flop of every module that the chains pass is on one of them
    for module in [modules[name] for name in sorted({name for name, _ in cache})]:
        flops = sum(1 for cell, _, _ in module.instances if cell.startswith("SDFH"))
        chained = sum(value[2] for (name, _), value in cache.items() if name == module.name)
        print(f"{module.name}: {flops} scan flip-flops of its own, {chained} on its chains")
        if chained != flops:
            fail(f"{module.name} has {flops} scan flip-flops but its chains hold {chained}")

    count = len(results)
    with open(arguments.out, "w") as header:
        header.write(f"localparam int CHAINS = {count};\n")
        header.write(f"localparam int SCAN_FLOPS = {sum(result[2] for result in results)};\n")
        header.write("localparam int CHAIN_INDEX [CHAINS] = '{%s};\n" % ", ".join(str(r[0]) for r in results))
        header.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(r[2]) for r in results))
        header.write("localparam bit CHAIN_INVERTS [CHAINS] = '{%s};\n" % ", ".join(str(r[3] % 2) for r in results))
        header.write("localparam int CHAIN_CLOCK [CHAINS] = '{%s};\n"
                     % ", ".join(str(CLOCK_GROUPS.index(r[1])) for r in results))


if __name__ == "__main__":
    main()
