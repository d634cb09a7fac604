# The block in a chip-level run on its hand-off netlists and SPEF of both
# levels with the stand-alone SDC, one corner a run. The chip holds the
# block as instance u_block, so every clock path inside it, and the credit
# for the part that tx_data and tx_fclk share, is timed as in flat timing.
source $::env(FLOW_ROOT)/scripts/handoff/endpoint_slacks.tcl
source $::env(FLOW_ROOT)/scripts/handoff/boundary.tcl
set corner $::env(CORNER)
set lanes {0 1 2 3 4 5 6 7}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(NUM_THREADS)

foreach view {CHIP_NETLIST CHIP_SPEF TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF SDC} {
  if {![file readable $::env($view)]} { error "$::env($view) is missing" }
}

# cells, the SRAM, the chip and the block's two netlists
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_2048x39.lib
read_verilog $::env(CHIP_NETLIST)
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design hirson_lsi_chip

read_sdc $::env(SDC)

# the chip's nets join the block's extracted nets at its pins; without them
# the timer lumps an input's port net onto its driver and drops the wire delay
read_spef $::env(CHIP_SPEF)
read_spef -path u_block $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path "u_block/g_lane\[$lane\].u_lane" $::env(LANE_SPEF)
}
report_parasitic_annotation
report_checks -path_delay max -group_path_count 1 -format end

# the chip's ports join the block's pins with no wire, so they stand for them
set boundary_instance ""
write_boundary_figures $::env(OUT) 1
