source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/query.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
open_stage 2_3_scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers

# a tenth over the utilization, so that the placer spreads the cells evenly
set density [expr {min(0.9, [row_utilization] + 0.1)}]
global_placement -timing_driven -routability_driven -density $density

# slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -format end
report_worst_slack -max -digits 1

save_stage 3_1_global_place
