source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/query.tcl
source $::env(FLOW_ROOT)/flow/common/scan.tcl
open_stage 2_2_power

swap_scan_flops
global_connect

save_stage 2_3_scan_swap
