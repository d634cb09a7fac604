# hold at the fast corner, in a session of its own, since each session loads one corner
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/clocks.tcl
source $::env(FLOW_ROOT)/flow/top/clock_report.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
if {$corner ne "FF"} { error "hold_fast.tcl needs CORNER=FF, not $corner" }
open_stage 4_1_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_timing_summary

set phy_nets [get_nets -of_objects [get_ports {rx_* tx_*}]]
set_dont_touch $phy_nets
set_opt_config -keep_logic 1
repair_timing -hold -hold_margin $hold_margin
detailed_placement
unset_dont_touch $phy_nets
check_placement -verbose

estimate_parasitics -placement
report_core_clock core_clk
report_timing_summary

save_stage 4_2_hold_fast
