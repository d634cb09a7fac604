source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/query.tcl
source $::env(FLOW_ROOT)/flow/common/scan.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
open_stage 3_1_global_place

# the top's own registers: five core_clk chains and one pclk chain; lanes bring their own
stitch_scan_chains $scan_chains $scan_max_length

save_stage 3_2_scan_stitch
