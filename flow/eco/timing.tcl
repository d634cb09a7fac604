# setup of the routed ECO at the slow corner on extracted wires: repair of the
# new cells, routing and extraction again, rounds that lose are taken back
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/clocks.tcl
source $::env(FLOW_ROOT)/flow/top/clock_report.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
source $::env(FLOW_ROOT)/flow/eco/edits.tcl
source $::env(FLOW_ROOT)/flow/eco/settings.tcl
open_stage 5_1_route

set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $extraction_rules
report_timing_summary

set released [dict create]
set channel [open $flow_dir/4_3_hold.new]
set earlier [dict create]
foreach name [split [string trim [read $channel]] "\n"] { dict set earlier $name 1 }
close $channel
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $earlier [$inst getName]]} { dict set released [$inst getName] 1 }
}
set phy_nets [get_nets -of_objects [get_ports {rx_* tx_*}]]
set_dont_touch $phy_nets
# The release stored keep_logic 1 for its reset bypass muxes, which are held
# here with every released cell, so the new logic may be rebuilt.
set_opt_config -keep_logic 0
set held [hold_released_cells $flow_dir/4_3_hold.new]
repair_routed_setup $eco_setup_margin $extraction_rules $top_layer
free_cells $held
unset_dont_touch $phy_nets
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $flow_dir/logs/5_2_route_check.rpt
set report [open $flow_dir/logs/5_2_route_check.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
set faults [wiring_faults]
puts "route: $markers markers, $faults wiring faults"

extract_parasitics -ext_model_file $extraction_rules
report_core_clock core_clk
report_timing_summary
report_checks -path_delay max -path_group core_clk -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_new_cells $released $flow_dir/5_2_route.new
save_stage 5_2_route
