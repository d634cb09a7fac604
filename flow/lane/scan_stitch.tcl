source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/query.tcl
source $::env(FLOW_ROOT)/flow/common/scan.tcl
source $::env(FLOW_ROOT)/flow/lane/settings.tcl
open_stage 3_1_global_place

# two core_clk chains, then one for each lane clock
stitch_scan_chains $scan_chains $scan_max_length

save_stage 3_2_scan_stitch
