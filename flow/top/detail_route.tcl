set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
open_stage 5_1_hold_routes

set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
detailed_route -output_drc $flow_dir/logs/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

# what the router left, by its own checker and by a trace of the metal
detailed_route -check_only -output_drc $flow_dir/logs/5_2_route_check.rpt
set report [open $flow_dir/logs/5_2_route_check.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
set faults [wiring_faults]
puts "route: $markers markers, $faults wiring faults"

save_stage 5_2_route
