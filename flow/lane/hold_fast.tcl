# hold at the fast corner, in a session of its own, since each session loads one corner
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/clocks.tcl
source $::env(FLOW_ROOT)/flow/lane/settings.tcl
if {$corner ne "FF"} { error "hold_fast.tcl needs CORNER=FF, not $corner" }
open_stage 4_1_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_timing_summary

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_trees {core_clk rx_fclk tx_clk}
report_timing_summary
report_checks -path_delay max -to [get_ports tx_data*] -digits 1
report_checks -path_delay min -to [get_ports tx_data*] -digits 1

save_stage 4_2_hold_fast
