# hold at the fast corner on the global routes, since the SRAM inputs lose
# about 20 ps of hold at FF from placement to routing
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/clocks.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
if {$corner ne "FF"} { error "hold_routes.tcl needs CORNER=FF, not $corner" }
open_stage 5_1_global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_timing_summary

set phy_nets [get_nets -of_objects [get_ports {rx_* tx_*}]]
set_dont_touch $phy_nets
set_opt_config -keep_logic 1
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/logs/congestion_hold.rpt
unset_dont_touch $phy_nets
check_placement -verbose

estimate_parasitics -global_routing
report_timing_summary

save_stage 5_1_hold_routes
