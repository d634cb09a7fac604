# groups beside each bank controller, each link sequencer, the register file
# and the AXI4-Stream input: name, prefixes of the unit's cell names, cells by kind
set group {dff 4 inv 6 buf 3 nand2 4 nor2 4 and2 4 or2 4 aoi21 3 oai21 3 xor2 3}
set spare_units {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend spare_units bank$lane [list "g_lane\[$lane\].u_bank."] $group
}
for {set link 0} {$link < 2} {incr link} {
  lappend spare_units sequencer$link [list "g_link\[$link\].u_sequencer."] $group
}
set group {dff 3 inv 4 buf 2 nand2 3 nor2 3 and2 3 or2 3 aoi21 2 oai21 2 xor2 2}
lappend spare_units regs {u_apb. u_cfg.} $group axis {u_gen.} $group

# a leaf takes a spare flip-flop while it has at most the tree's clustering
# size of sinks
set spare_leaf_sinks 25
