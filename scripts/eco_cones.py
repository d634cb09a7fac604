#!/usr/bin/env python3
"""Functional patch of an ECO, from the released and the new synthesis and the routed netlist.

usage: eco_cones.py RELEASED_SYNTH.v NEW_SYNTH.v ROUTED.v LIB... --out PATCH.txt

An endpoint (a register, clock gate or macro input, or an output port) has
changed when its function of the registers, macros, ports and constants
before it differs between the two syntheses, and every register that only
the new synthesis has is new. Functions are compared by simulating all three
netlists on the same patterns, uniform and biased, at each leaf named as in
the netlists; gate and net names play no part. A cone that simulates alike
but is built differently counts as unchanged unless its function is nearly
constant on the patterns, where it is taken as changed, to be safe.

The cone of each changed endpoint is copied from the new synthesis into the
routed netlist's names: a net of the cone whose function the routed netlist
already has (and which is not nearly constant) is taken from there, leaves
become the routed registers' outputs, ports and macro pins, and the rest
become new cells and nets. The patch file lists them for flow/eco/patch.tcl,
which edits the database; the equivalence check proves the result.
"""

import argparse
import gzip
import random
import re
import subprocess
import sys
import zlib

CELL_NAME = re.compile(r"^([A-Za-z0-9]+?)(x\d+(p\d+)?f?|xp\d+)_ASAP7_75t_(R|L|SL)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*_$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[\s*\d+\s*(?::\s*\d+\s*)?\]|\d+|[(){},.;:#=]")
CLOCK_PINS = {"CLK", "clk", "core_clk", "rx_fclk", "tx_clk"}

# patterns: a share uniform, the rest biased towards 0 or 1 so that wide
# comparisons and decodes see both values
SEGMENT = 512
BIASES = [0, 0, 0, 0, -2, 2, -4, 4, -6, 6]
PATTERNS = SEGMENT * len(BIASES)
MASK = (1 << PATTERNS) - 1
# a function with fewer patterns than this in its rarer value is nearly constant
RARE = 24
# time for z3 to settle one cone, in ms
PROOF_MS = 5000


def base_type(master):
    match = CELL_NAME.match(master)
    return match.group(1) if match else master


def is_buffer(master):
    return base_type(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_liberty(path):
    """{cell: {pin: (direction, width, function)}} of a Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    types = {}
    for match in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        low = re.search(r"bit_from\s*:\s*(\d+)", match.group(2))
        high = re.search(r"bit_to\s*:\s*(\d+)", match.group(2))
        if low and high:
            types[match.group(1)] = abs(int(low.group(1)) - int(high.group(1))) + 1
    cells = {}
    starts = [(match.start(), match.end(), match.group(1))
              for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text)]
    for index, (_, end, name) in enumerate(starts):
        body = text[end:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
        pins = {}
        groups = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body))
        for number, group in enumerate(groups):
            window = body[group.end():groups[number + 1].start() if number + 1 < len(groups) else len(body)]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", window)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", window)
            width = 1
            if group.group(1) == "bus":
                bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", window)
                width = types.get(bus_type.group(1), 1) if bus_type else 1
            pins[group.group(2)] = (direction.group(1) if direction else "input", width,
                                    function.group(1) if function else None)
        cells[name] = pins
    return cells


def evaluate(function, values):
    """A Liberty sum of products over bit vectors."""
    function = function.strip()
    if function in ("0", "1"):
        return MASK if function == "1" else 0
    total = 0
    for term in function.split("+"):
        product = MASK
        for literal in term.replace("(", " ").replace(")", " ").split("*"):
            literal = literal.strip()
            if literal.startswith("!"):
                product &= ~values[literal[1:].strip()] & MASK
            else:
                product &= values[literal]
        total |= product
    return total


class Netlist:
    """A flat structural Verilog netlist of one module."""

    def __init__(self, path, library):
        self.library = library
        self.inputs = set()
        self.outputs = set()
        self.insts = {}
        self.driver = {}
        self.loads = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        widths = {}
        statement = []
        position = tokens.index("module")
        while tokens[position] != ";":
            position += 1
        for token in tokens[position + 1:]:
            if token == "endmodule":
                break
            if token != ";":
                statement.append(token)
                continue
            self.statement(statement, widths)
            statement = []

    def statement(self, tokens, widths):
        if not tokens:
            return
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            bounds = None
            if rest and rest[0].startswith("["):
                bounds = [int(value) for value in re.findall(r"\d+", rest[0])]
                rest = rest[1:]
            for name in rest:
                if name == ",":
                    continue
                name = unescape(name)
                if bounds is not None:
                    widths[name] = bounds
                bits = bus_bits(name, bounds)
                if head == "input":
                    self.inputs.update(bits)
                elif head == "output":
                    self.outputs.update(bits)
            return
        if head == "assign":
            raise SystemExit("eco_cones: assign statements are not handled")
        master = head
        name = unescape(tokens[1])
        cell = self.library.get(master)
        if cell is None:
            raise SystemExit("eco_cones: no Liberty view of %s (%s)" % (master, name))
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            end = position + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            nets = expand(tokens[position + 3:end], widths)
            position = end + 1
            direction, width, _ = cell.get(pin, ("input", 1, None))
            output = direction == "output"
            if width > 1 or len(nets) > 1:
                for index, net in enumerate(nets):
                    pins["%s[%d]" % (pin, len(nets) - 1 - index)] = (net, output)
            elif nets:
                pins[pin] = (nets[0], output)
        self.insts[name] = (master, pins)
        for pin, (net, output) in pins.items():
            if output:
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        """register (anything clocked), macro (no function), tie or logic."""
        master = self.insts[name][0]
        cell = self.library[master]
        if "CLK" in cell:
            return "register"
        if not any(entry[2] for entry in cell.values()):
            return "macro"
        if base_type(master) in ("TIEHI", "TIELO"):
            return "tie"
        return "logic"


def bus_bits(name, bounds):
    if bounds is None:
        return [name]
    high, low = bounds[0], bounds[-1]
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


def expand(tokens, widths):
    """Net bits of a connection, most significant first; constants as 1'b0 and 1'b1."""
    nets = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token in ("{", "}", ","):
            continue
        if "'" in token:
            size, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            nets.extend("1'b" + digit for digit in digits.zfill(int(size))[-int(size):])
            continue
        name = unescape(token)
        if position < len(tokens) and tokens[position].startswith("["):
            index = [int(value) for value in re.findall(r"\d+", tokens[position])]
            position += 1
            nets.extend(["%s[%d]" % (name, index[0])] if len(index) == 1 else bus_bits(name, index))
            continue
        nets.extend(bus_bits(name, widths.get(name)))
    return nets


def leaf_vector(name):
    generator = random.Random(zlib.crc32(name.encode()) * 7919 + zlib.adler32(name.encode()))
    vector = 0
    for index, bias in enumerate(BIASES):
        bits = generator.getrandbits(SEGMENT)
        for _ in range(abs(bias)):
            draw = generator.getrandbits(SEGMENT)
            bits = bits & draw if bias < 0 else bits | draw
        vector |= bits << (index * SEGMENT)
    return vector


def is_rare(vector):
    ones = bin(vector).count("1")
    return min(ones, PATTERNS - ones) < RARE


class Simulation:
    """Bit-parallel values of every net of a netlist, from named leaves."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.leaves = {}

    def leaf(self, net):
        """The leaf name of a net, or None for a net driven by logic."""
        if net in ("1'b0", "1'b1"):
            return "C" + net[-1]
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "P:" + net if net in self.netlist.inputs else "U:" + net
        inst, pin = driver
        kind = self.netlist.kind(inst)
        if kind == "macro":
            return "M:%s:%s" % (inst, pin)
        if kind == "register":
            return "R:%s:%s" % (register_key(inst), pin)
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.leaves[current] = leaf
                self.values[current] = 0 if leaf.startswith("U:") else leaf_vector(leaf)
                stack.pop()
                continue
            inst, out_pin = self.netlist.driver[current]
            master, pins = self.netlist.insts[inst]
            inputs = {pin: pin_net for pin, (pin_net, output) in pins.items() if not output}
            missing = [pin_net for pin_net in inputs.values() if pin_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.netlist.library[master][out_pin][2]
            self.values[current] = evaluate(function, {pin: self.values[pin_net] for pin, pin_net in inputs.items()})
            stack.pop()
        return self.values[net]


SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|MAJI|FA|HA)\d*$")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")


def canonical(base, out_pin, inputs):
    """Text of a gate over its inputs' signatures, with pins that commute in sorted order."""
    if SYMMETRIC.match(base):
        terms = sorted(value for _, value in inputs)
    elif GROUPED.match(base):
        groups = {}
        for pin, value in inputs:
            groups.setdefault(pin[0], []).append(value)
        terms = sorted("%d(%s)" % (len(members), ",".join(sorted(members))) for members in groups.values())
    else:
        terms = ["%s=%s" % (pin, value) for pin, value in inputs]
    return "%s.%s(%s)" % (base, out_pin, ",".join(terms))


class Structure:
    """Signatures of the gates of each net's cone, through buffers and inverter pairs."""

    def __init__(self, netlist, simulation):
        self.netlist = netlist
        self.simulation = simulation
        self.memo = {}

    def driven_by(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or self.netlist.kind(driver[0]) != "logic":
            return None, None
        return self.netlist.insts[driver[0]]

    def resolve(self, net):
        while True:
            master, pins = self.driven_by(net)
            if master is None:
                return net
            if is_buffer(master):
                net = pins["A"][0]
                continue
            if base_type(master) != "INV":
                return net
            inner = pins["A"][0]
            while True:
                inner_master, inner_pins = self.driven_by(inner)
                if inner_master is None or not is_buffer(inner_master):
                    break
                inner = inner_pins["A"][0]
            if inner_master is None or base_type(inner_master) != "INV":
                return net
            net = inner_pins["A"][0]

    def of(self, net):
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.simulation.leaf(current)
            if leaf is None and self.netlist.kind(self.netlist.driver[current][0]) == "tie":
                leaf = "C1" if base_type(self.netlist.insts[self.netlist.driver[current][0]][0]) == "TIEHI" else "C0"
            if leaf is not None:
                self.memo[current] = "%08x" % zlib.crc32(leaf.encode())
                stack.pop()
                continue
            inst, out_pin = self.netlist.driver[current]
            master, pins = self.netlist.insts[inst]
            inputs = sorted((pin, self.resolve(pin_net)) for pin, (pin_net, output) in pins.items() if not output)
            missing = [input_net for _, input_net in inputs if input_net not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            text = canonical(base_type(master), out_pin, [(pin, self.memo[input_net]) for pin, input_net in inputs])
            data = text.encode()
            self.memo[current] = "%08x%08x" % (zlib.crc32(data), zlib.adler32(data))
            stack.pop()
        return self.memo[net]


def smt_function(function, operands):
    """A Liberty sum of products in SMT-LIB over named operands."""
    function = function.strip()
    if function in ("0", "1"):
        return "true" if function == "1" else "false"
    terms = []
    for term in function.split("+"):
        literals = []
        for literal in term.replace("(", " ").replace(")", " ").split("*"):
            literal = literal.strip()
            if literal.startswith("!"):
                literals.append("(not %s)" % operands[literal[1:].strip()])
            else:
                literals.append(operands[literal])
        terms.append(literals[0] if len(literals) == 1 else "(and %s)" % " ".join(literals))
    return terms[0] if len(terms) == 1 else "(or %s)" % " ".join(terms)


def smt_cones(netlist, simulation, prefix, roots, lines, leaves):
    """Definitions of the cones of some nets; returns their symbols."""
    defined = set()

    def symbol(net):
        leaf = simulation.leaf(net)
        if leaf is not None:
            if leaf in ("C0", "C1"):
                return "true" if leaf == "C1" else "false"
            name = "|l:%s|" % leaf.replace("|", "/")
            leaves.add(name)
            return name
        return "|%s:%s|" % (prefix, net.replace("|", "/"))

    stack = list(roots)
    while stack:
        net = stack[-1]
        if net in defined or simulation.leaf(net) is not None:
            stack.pop()
            continue
        inst, out_pin = netlist.driver[net]
        master, pins = netlist.insts[inst]
        inputs = {pin: pin_net for pin, (pin_net, output) in pins.items() if not output}
        missing = [pin_net for pin_net in inputs.values()
                   if pin_net not in defined and simulation.leaf(pin_net) is None]
        if missing:
            stack.extend(missing)
            continue
        function = netlist.library[master][out_pin][2]
        expression = smt_function(function, {pin: symbol(pin_net) for pin, pin_net in inputs.items()})
        lines.append("(define-fun %s () Bool %s)" % (symbol(net), expression))
        defined.add(net)
        stack.pop()
    return [symbol(net) for net in roots]


def prove_pairs(pairs, first, second, first_simulation, second_simulation):
    """Indexes of the pairs of nets of two netlists that z3 proves equal, and of those it can't settle."""
    if not pairs:
        return set()
    lines = []
    leaves = set()
    olds = smt_cones(first, first_simulation, "o", [old for old, _ in pairs], lines, leaves)
    news = smt_cones(second, second_simulation, "n", [net for _, net in pairs], lines, leaves)
    script = ["(set-logic QF_UF)", "(set-option :timeout %d)" % PROOF_MS] + ["(declare-const %s Bool)" % leaf for leaf in sorted(leaves)] + lines
    for old, net in zip(olds, news):
        script += ["(push 1)", "(assert (distinct %s %s))" % (old, net), "(check-sat)", "(pop 1)"]
    result = subprocess.run(["z3", "-in", "-T:600"], input="\n".join(script) + "\n", capture_output=True,
                            text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        raise SystemExit("eco_cones: z3 gave no answer for every cone: %s %s" % (result.stdout[-500:],
                                                                                 result.stderr[-500:]))
    return ({index for index, answer in enumerate(answers) if answer == "unsat"},
            {index for index, answer in enumerate(answers) if answer == "unknown"})


def endpoints(netlist):
    """{(kind, name, pin): net} of register, clock gate and macro inputs and of output ports."""
    found = {}
    for name, (master, pins) in netlist.insts.items():
        kind = netlist.kind(name)
        if kind not in ("macro", "register"):
            continue
        for pin, (net, output) in pins.items():
            if output or pin in CLOCK_PINS or pin in ("SI", "SE"):
                continue
            if kind == "macro":
                found[("macro", name, pin)] = net
            else:
                found[("reg", register_key(name), pin)] = net
    for port in netlist.outputs:
        found[("port", port, "")] = port
    return found


def quote(text):
    return "{" + text + "}"


class Patch:
    """The changed cones of the new synthesis in the routed netlist's terms."""

    def __init__(self, new, routed, new_simulation, routed_simulation):
        self.new = new
        self.routed = routed
        self.new_simulation = new_simulation
        self.routed_simulation = routed_simulation
        self.registers = {register_key(name): name for name in routed.insts if routed.kind(name) == "register"}
        self.by_function = {}
        for net in list(routed.driver):
            inst, _ = routed.driver[net]
            if routed.kind(inst) != "logic":
                continue
            vector = routed_simulation.value(net)
            if is_rare(vector):
                continue
            master = routed.insts[inst][0]
            known = self.by_function.get(vector)
            if known is None or (is_buffer(routed.insts[routed.driver[known][0]][0]) and not is_buffer(master)):
                self.by_function[vector] = net
        self.mapped = {}
        self.cells = []
        self.ties = []
        self.reused = {}
        self.refused = set()
        self.count = 0

    def name(self, kind):
        self.count += 1
        return "eco_1_2_%s_%d" % (kind, self.count)

    def port_net(self, port):
        """A routed input port's net behind its port buffer."""
        loads = self.routed.loads.get(port, [])
        if len(loads) == 1 and is_buffer(self.routed.insts[loads[0][0]][0]):
            inst, _ = loads[0]
            return self.routed.insts[inst][1]["Y"][0]
        return port

    def leaf_net(self, leaf, new_flops):
        kind, _, rest = leaf.partition(":")
        if kind == "R":
            key, pin = rest.rsplit(":", 1)
            if key in new_flops:
                return new_flops[key]
            inst = self.registers.get(key)
            if inst is None:
                raise SystemExit("eco_cones: register %s is not in the routed netlist" % key)
            net = self.routed.insts[inst][1].get(pin, (None,))[0]
            if net is None:
                raise SystemExit("eco_cones: %s has no net on %s" % (inst, pin))
            return net
        if kind == "P":
            return self.port_net(rest)
        if kind == "M":
            inst, pin = rest.rsplit(":", 1)
            net = self.routed.insts.get(inst, (None, {}))[1].get(pin, (None,))[0]
            if net is None:
                raise SystemExit("eco_cones: macro pin %s/%s has no routed net" % (inst, pin))
            return net
        if kind in ("C0", "C1"):
            tie = self.name("net")
            self.ties.append((tie, kind[1]))
            return tie
        raise SystemExit("eco_cones: undriven net in a changed cone: %s" % leaf)

    def net(self, net, new_flops):
        """The routed or new net that carries a net of the new synthesis."""
        if net in self.mapped:
            return self.mapped[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.mapped:
                stack.pop()
                continue
            vector = self.new_simulation.value(current)
            leaf = self.new_simulation.leaf(current)
            if leaf is not None:
                self.mapped[current] = self.leaf_net(leaf, new_flops)
                stack.pop()
                continue
            if not is_rare(vector) and vector in self.by_function and current not in self.refused:
                self.mapped[current] = self.by_function[vector]
                self.reused[current] = self.by_function[vector]
                stack.pop()
                continue
            inst, out_pin = self.new.driver[current]
            master, pins = self.new.insts[inst]
            if is_buffer(master):
                source = pins["A"][0]
                if source not in self.mapped:
                    stack.append(source)
                    continue
                self.mapped[current] = self.mapped[source]
                stack.pop()
                continue
            inputs = [(pin, pin_net) for pin, (pin_net, output) in sorted(pins.items()) if not output]
            missing = [pin_net for _, pin_net in inputs if pin_net not in self.mapped]
            if missing:
                stack.extend(missing)
                continue
            outputs = [(pin, pin_net) for pin, (pin_net, output) in sorted(pins.items()) if output]
            for pin, pin_net in outputs:
                self.mapped[pin_net] = self.name("net")
            self.cells.append((self.name("cell"), master, [(pin, self.mapped[pin_net]) for pin, pin_net in inputs],
                               [(pin, self.mapped[pin_net]) for pin, pin_net in outputs]))
            stack.pop()
        return self.mapped[net]

    def sink(self, kind, name, pin):
        """The routed pin that an endpoint's cone drives, ahead of buffers that serve it alone."""
        if kind == "port":
            net = name
            sink = ("port", name)
        else:
            inst = self.registers[name] if kind == "reg" else name
            net = self.routed.insts[inst][1][pin][0]
            sink = (inst, pin)
        while True:
            driver = self.routed.driver.get(net)
            if driver is None:
                return sink, net
            master, pins = self.routed.insts[driver[0]]
            loads = len(self.routed.loads.get(net, [])) + (1 if net in self.routed.outputs else 0)
            if not is_buffer(master) or loads != 1:
                return sink, net
            sink = (driver[0], "A")
            net = pins["A"][0]


def clock_source(netlist, inst):
    """The port or clock gate that clocks a register, through buffers and inverters."""
    net = netlist.insts[inst][1]["CLK"][0]
    for _ in range(60):
        if net in netlist.inputs:
            return "port", net
        driver = netlist.driver.get(net)
        if driver is None:
            return "none", net
        master, pins = netlist.insts[driver[0]]
        if base_type(master) in ("BUF", "INV", "CKINVDC", "HB1", "HB2", "HB3", "HB4"):
            net = pins["A"][0]
            continue
        return "gate", driver[0]
    return "none", net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("new")
    parser.add_argument("routed")
    parser.add_argument("libs", nargs="+")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = {}
    for path in arguments.libs:
        library.update(read_liberty(path))
    released = Netlist(arguments.released, library)
    new = Netlist(arguments.new, library)
    routed = Netlist(arguments.routed, library)
    released_simulation = Simulation(released)
    new_simulation = Simulation(new)
    routed_simulation = Simulation(routed)
    released_structure = Structure(released, released_simulation)
    new_structure = Structure(new, new_simulation)

    released_ends = endpoints(released)
    new_ends = endpoints(new)
    released_registers = {register_key(name) for name in released.insts if released.kind(name) == "register"}
    new_registers = {register_key(name): name for name in new.insts if new.kind(name) == "register"}
    for name in new.insts:
        if new.kind(name) == "macro" and name not in released.insts:
            raise SystemExit("eco_cones: new macro %s is not handled" % name)
    added = sorted(set(new_registers) - released_registers)
    removed = sorted(released_registers - set(new_registers))
    for key in added:
        if base_type(new.insts[new_registers[key]][0]) != "DFFHQN":
            raise SystemExit("eco_cones: new register %s of %s is not handled" % (key, new.insts[new_registers[key]][0]))

    changed = []
    unsure = []
    for key, net in sorted(new_ends.items()):
        if key[1] in added:
            changed.append((key, net))
            continue
        if key not in released_ends:
            raise SystemExit("eco_cones: endpoint %s is new but not on a new register" % (key,))
        old_vector = released_simulation.value(released_ends[key])
        new_vector = new_simulation.value(net)
        if old_vector != new_vector:
            changed.append((key, net))
        elif released_structure.of(released_ends[key]) != new_structure.of(net):
            # alike on the patterns but built differently: the patterns may have
            # missed a change, so z3 decides; a cone that it can't settle in time
            # is patched if nearly constant on the patterns, and kept otherwise
            unsure.append((key, net))
    proved, unknown = prove_pairs([(released_ends[key], net) for key, net in unsure], released, new,
                                  released_simulation, new_simulation)
    kept = [entry for index, entry in enumerate(unsure)
            if index in unknown and not is_rare(new_simulation.value(entry[1]))]
    changed += [entry for index, entry in enumerate(unsure) if index not in proved and entry not in kept]
    changed.sort()
    # routed nets are taken by their function on the patterns, and each such
    # choice must be proved; a refused one is built anew
    refused = set()
    while True:
        patch = Patch(new, routed, new_simulation, routed_simulation)
        patch.refused = refused
        new_flops = {}
        flops = []
        for key in added:
            inst = new_registers[key]
            new_flops[key] = patch.name("net")
            patch.mapped[new.insts[inst][1]["QN"][0]] = new_flops[key]
            kind, source = clock_source(new, inst)
            flops.append((key, new.insts[inst][0], kind, source, new_flops[key]))
        rewires = []
        for (kind, name, pin), net in changed:
            target = patch.net(net, new_flops)
            if kind == "reg" and name in new_flops:
                rewires.append(("flop", name, pin, target))
                continue
            sink, current = patch.sink(kind, name, pin)
            if current != target:
                rewires.append(("pin",) + sink + (target,))
        pairs = sorted(patch.reused.items())
        alike, _ = prove_pairs(pairs, new, routed, new_simulation, routed_simulation)
        wrong = {pairs[index][0] for index in range(len(pairs)) if index not in alike}
        if not wrong:
            break
        print("eco_cones: %d routed nets alike on the patterns but not proved, built anew" % len(wrong))
        refused |= wrong

    with open(arguments.out, "w") as out:
        for net, value in patch.ties:
            out.write("tie %s %s\n" % (quote(net), value))
        for name, master, inputs, outputs in patch.cells:
            out.write("cell %s %s {%s} {%s}\n" % (
                quote(name), master, " ".join("%s %s" % (pin, quote(net)) for pin, net in inputs),
                " ".join("%s %s" % (pin, quote(net)) for pin, net in outputs)))
        for key, master, kind, source, net in flops:
            prefix = key.rsplit(".", 1)[0] + "."
            peers = sorted(name for register, name in patch.registers.items()
                           if register.startswith(prefix) and clock_source(routed, name) == (kind, source))
            if not peers:
                raise SystemExit("eco_cones: no routed register of %s on the clock of %s" % (prefix, key))
            out.write("flop %s %s %s {%s}\n" % (quote(new_registers[key]), master, quote(net),
                                                " ".join(quote(peer) for peer in peers)))
        for entry in rewires:
            if entry[0] == "flop":
                _, name, pin, target = entry
                out.write("connect %s %s %s\n" % (quote(new_registers[name]), pin, quote(target)))
            else:
                _, inst, pin, target = entry
                out.write("rewire %s %s %s\n" % (quote(inst), quote(pin), quote(target)))
        for key in removed:
            out.write("remove %s\n" % quote(patch.registers[key]))

    print("eco_cones: %d endpoints changed (of %d built differently, %d proved alike and %d alike on "
          "the patterns but not settled), %d rewired, "
          "%d registers added, %d removed; %d new cells, %d ties, %d routed nets reused"
          % (len(changed), len(unsure), len(proved), len(kept), len(rewires), len(added), len(removed), len(patch.cells), len(patch.ties),
             len(patch.reused)))
    for (kind, name, pin), _ in changed:
        print("changed %s %s %s" % (kind, name, pin))
    for (kind, name, pin), _ in kept:
        print("unsettled %s %s %s" % (kind, name, pin))
    for key in added:
        print("added %s" % key)
    for key in removed:
        print("removed %s" % key)


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
