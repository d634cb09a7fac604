#!/usr/bin/env python3
"""Release 1.3's flush fix mapped onto the spare cells of the top.

usage: fix_map.py NETLIST.v NETLIST.def LIB... --edits EDITS.tcl --report REPORT.txt [--max-spares N]

The change of eco/release_1_3.patch is small and named by registers, so it is
mapped here by hand rules on the spare-cell top's netlist, and the equivalence
check proves the result against the patched RTL:

- link sequencer: flush_reg[k] no longer reads lane_mask[k], so the input of
  its D gate that carries lane_mask[k] goes to the group's tie net of the
  gate's non-controlling value;
- bank controller: in_valid_reg takes in_valid or flush, an OR of the D nets
  of in_valid_reg and flush_reg on a spare OR2; a spare flip-flop takes the old
  D as slot_valid_reg, and every load of in_valid_reg whose fan-out reaches
  only prev_fill and stage2_valid moves to it. A gate whose fan-out reaches
  those and others is cloned onto a spare of the same function.

Each spare used is the nearest free one of its kind to the cell it serves.
The edits file lists one 'fix_connect INSTANCE PIN NET' a pin for
flow/fix/metal.tcl; a net that does not exist yet is created there. The
mapping fails if it needs more than --max-spares spare cells, the fix's own
target.
"""

import argparse
import functools
import math
import re
import sys

from eco_cones import Netlist, base_type, read_liberty, register_key

SPARE_PREFIX = "spare_"
NEW_NET = "fix_1_3_net_%d"
INVERTING = {"INV"}
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
AND_TYPES = re.compile(r"^(AND|NAND)\d$")
OR_TYPES = re.compile(r"^(OR|NOR)\d$")
TIE_TYPES = {"TIEHI": 1, "TIELO": 0}


def read_places(path):
    """{instance: (x, y)} of the DEF's components, in database units."""
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


class Mapper:
    def __init__(self, netlist, places):
        self.netlist = netlist
        self.places = places
        self.edits = []
        self.report = []
        self.used = set()
        self.net_count = 0
        self.inversions = {}
        self.spares = [name for name in netlist.insts if name.startswith(SPARE_PREFIX)]
        if not self.spares:
            raise SystemExit("fix_map: the netlist holds no spare cells (%s*)" % SPARE_PREFIX)

    # netlist queries
    def master(self, inst):
        return self.netlist.insts[inst][0]

    def kind(self, inst):
        return base_type(self.master(inst))

    def pin_net(self, inst, pin):
        return self.netlist.insts[inst][1][pin][0]

    def output(self, inst):
        """The one output pin and its net, None where the pin is open."""
        pins = self.netlist.insts[inst][1]
        cell = self.netlist.library[self.master(inst)]
        outputs = [(pin, pins[pin][0] if pin in pins else None)
                   for pin, (direction, _, _) in cell.items() if direction == "output"]
        if len(outputs) != 1:
            raise SystemExit("fix_map: %s has %d outputs" % (inst, len(outputs)))
        return outputs[0]

    def inputs(self, inst):
        """Input pins other than the clock, with their nets."""
        return [(pin, net) for pin, (net, out) in sorted(self.netlist.insts[inst][1].items())
                if not out and pin != "CLK"]

    def is_register(self, inst):
        return self.netlist.kind(inst) in ("register", "macro")

    def register(self, name):
        found = [inst for inst in self.netlist.insts if register_key(inst) == name]
        if len(found) != 1:
            raise SystemExit("fix_map: %d registers named %s" % (len(found), name))
        return found[0]

    @functools.lru_cache(maxsize=None)
    def endpoints(self, net):
        """Register and macro pins in the fan-out of a net, as register/PIN."""
        found = set()
        for inst, pin in self.netlist.loads.get(net, []):
            if self.is_register(inst):
                found.add(register_key(inst) + "/" + pin)
            else:
                found |= self.endpoints(self.output(inst)[1])
        return frozenset(found)

    # edits
    def new_net(self):
        self.net_count += 1
        return NEW_NET % self.net_count

    def connect(self, inst, pin, net, why):
        old = self.netlist.insts[inst][1].get(pin, (None, False))[0]
        self.edits.append((inst, pin, net))
        self.report.append("%-60s %-4s %s -> %s  (%s)" % (inst, pin, old, net, why))

    def distance(self, first, second):
        (x1, y1), (x2, y2) = self.places[first], self.places[second]
        return math.hypot(x1 - x2, y1 - y2)

    def spare(self, kinds, near, why):
        """The nearest free spare of one of the kinds to an instance."""
        free = [name for name in self.spares if name not in self.used and self.kind(name) in kinds]
        if not free:
            raise SystemExit("fix_map: no free spare of kind %s left for %s" % ("/".join(sorted(kinds)), why))
        chosen = min(free, key=lambda name: (self.distance(name, near), name))
        self.used.add(chosen)
        self.report.append("spare %s (%s) for %s, %.1f um from %s" % (
            chosen, self.master(chosen), why, self.distance(chosen, near) / 1000.0, near))
        return chosen

    def tie_net(self, value, near):
        kind = [name for name, tie in TIE_TYPES.items() if tie == value]
        ties = [name for name in self.spares if self.kind(name) in kind]
        if not ties:
            raise SystemExit("fix_map: no spare tie cell of value %d" % value)
        tie = min(ties, key=lambda name: (self.distance(name, near), name))
        pin, net = self.output(tie)
        if net is None:
            raise SystemExit("fix_map: tie cell %s drives no net" % tie)
        return net

    def use_gate(self, kinds, near, inputs, why):
        """A spare gate driving a new net from the given input nets, in pin order."""
        gate = self.spare(kinds, near, why)
        pins = sorted(pin for pin, _ in self.inputs(gate))
        if len(pins) != len(inputs):
            raise SystemExit("fix_map: %s has %d inputs, %d needed" % (gate, len(pins), len(inputs)))
        for pin, net in zip(pins, inputs):
            self.connect(gate, pin, net, why)
        net = self.new_net()
        self.connect(gate, self.output(gate)[0], net, why)
        return net

    # link sequencer
    def tie_mask_input(self, register, mask_register):
        flop = self.register(register)
        mask = self.register(mask_register)
        gate, _ = self.netlist.driver[self.pin_net(flop, "D")]
        while self.kind(gate) in INVERTING | BUFFERS:
            gate, _ = self.netlist.driver[self.inputs(gate)[0][1]]
        kind = self.kind(gate)
        if AND_TYPES.match(kind):
            value = 1
        elif OR_TYPES.match(kind):
            value = 0
        else:
            raise SystemExit("fix_map: %s drives %s.D through %s, not an AND or OR gate" % (gate, register, kind))
        for pin, net in self.inputs(gate):
            source = net
            while source in self.netlist.driver:
                driver, _ = self.netlist.driver[source]
                if driver == mask or self.kind(driver) not in INVERTING | BUFFERS:
                    break
                source = self.inputs(driver)[0][1]
            if self.netlist.driver.get(source, (None,))[0] == mask:
                self.connect(gate, pin, self.tie_net(value, gate), "%s no longer reads %s" % (register, mask_register))
                return
        raise SystemExit("fix_map: no input of %s reads %s" % (gate, mask_register))

    # bank controller
    def split_valid(self, bank):
        valid = self.register(bank + ".in_valid_reg")
        flush = self.register(bank + ".flush_reg")
        kept = {bank + ".prev_fill/D", bank + ".stage2_valid/D"}
        valid_d = self.pin_net(valid, "D")
        flush_d = self.pin_net(flush, "D")

        # slot_valid_reg on a spare flip-flop, from the old D
        kinds = {self.kind(name) for name in self.spares if self.netlist.kind(name) == "register"}
        slot = self.spare(kinds, valid, bank + ".slot_valid_reg")
        self.connect(slot, "D", valid_d, bank + ".slot_valid_reg")
        slot_pin, _ = self.output(slot)
        slot_net = self.new_net()
        self.connect(slot, slot_pin, slot_net, bank + ".slot_valid_reg")

        # in_valid_reg takes a slot or a flush
        step = self.use_gate({"OR2"}, valid, [valid_d, flush_d], bank + ".in_valid_reg")
        self.connect(valid, "D", step, bank + ".in_valid_reg takes in_valid or flush")

        # the loads that reach only the kept registers move to slot_valid_reg
        valid_pin, valid_q = self.output(valid)
        if (valid_pin == "QN") == (slot_pin == "QN"):
            slot_signal = lambda: slot_net
        else:
            slot_signal = lambda: self.inverted(slot_net, slot)
        self.move_loads(valid_q, slot_signal, kept, {})

    def inverted(self, net, near):
        """The inverse of a net: the net that it inverts, or a spare inverter's output."""
        if net not in self.inversions:
            inverse = self.use_gate({"INV"}, near, [net], "inverse of %s" % net)
            self.inversions[net] = inverse
            self.inversions[inverse] = net
        return self.inversions[net]

    def move_loads(self, net, signal, kept, clones):
        """Move the loads of an old net that reach only kept registers to the
        new net that signal() gives, which carries the same value."""
        for inst, pin in list(self.netlist.loads.get(net, [])):
            if self.is_register(inst):
                if register_key(inst) + "/" + pin in kept:
                    self.connect(inst, pin, signal(), "kept register")
                continue
            reach = self.endpoints(self.output(inst)[1])
            if not reach & kept:
                continue
            if reach <= kept:
                self.connect(inst, pin, signal(), "reaches %s only" % ", ".join(sorted(reach)))
                continue
            kind = self.kind(inst)
            if kind in BUFFERS:
                self.move_loads(self.output(inst)[1], signal, kept, clones)
                continue
            if kind in INVERTING:
                self.move_loads(self.output(inst)[1], lambda outer=signal, near=inst: self.inverted(outer(), near),
                                kept, clones)
                continue

            # a gate that feeds kept and other registers is cloned for the kept ones
            if inst not in clones:
                clone = self.spare({kind}, inst, "clone of %s" % inst)
                for clone_pin, _ in self.inputs(clone):
                    self.connect(clone, clone_pin, self.pin_net(inst, clone_pin), "clone of %s" % inst)
                clone_out = self.new_net()
                self.connect(clone, self.output(clone)[0], clone_out, "clone of %s" % inst)
                clones[inst] = clone
                self.move_loads(self.output(inst)[1], lambda net=clone_out: net, kept, clones)
            self.connect(clones[inst], pin, signal(), "clone of %s" % inst)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("libs", nargs="+")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-spares", type=int)
    args = parser.parse_args()

    library = {}
    for path in args.libs:
        library.update(read_liberty(path))
    mapper = Mapper(Netlist(args.netlist, library), read_places(args.def_file))

    for link in range(2):
        for lane in range(4):
            sequencer = "g_link[%d].u_sequencer" % link
            mapper.tie_mask_input("%s.flush_reg[%d]" % (sequencer, lane), "%s.lane_mask[%d]" % (sequencer, lane))
    for lane in range(8):
        mapper.split_valid("g_lane[%d].u_bank" % lane)

    with open(args.edits, "w") as handle:
        handle.write("# generated by scripts/fix_map.py: release 1.3's flush fix on the spare cells\n")
        for inst, pin, net in mapper.edits:
            handle.write("fix_connect {%s} %s {%s}\n" % (inst, pin, net))
    nets = {net for _, _, net in mapper.edits}
    summary = "fix_map: %d spare cells used, %d pins connected, %d nets touched" % (
        len(mapper.used), len(mapper.edits), len(nets))
    with open(args.report, "w") as handle:
        handle.write("\n".join(mapper.report) + "\n" + summary + "\n")
    print(summary)
    if args.max_spares is not None and len(mapper.used) > args.max_spares:
        raise SystemExit("fix_map: %d spare cells used, over the target of %d" % (len(mapper.used), args.max_spares))


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
