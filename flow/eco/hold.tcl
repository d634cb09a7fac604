# hold of the patched top at the fast corner, in a session of its own
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/clocks.tcl
source $::env(FLOW_ROOT)/flow/top/clock_report.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
source $::env(FLOW_ROOT)/flow/eco/edits.tcl
if {$corner ne "FF"} { error "hold.tcl needs CORNER=FF, not $corner" }
open_stage 4_2_repair

set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_timing_summary

mark_placed_cells
set masters [master_snapshot]
set released [dict create]
set channel [open $flow_dir/4_2_repair.new]
set earlier [dict create]
foreach name [split [string trim [read $channel]] "\n"] { dict set earlier $name 1 }
close $channel
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $earlier [$inst getName]]} { dict set released [$inst getName] 1 }
}
set snapshot [pin_snapshot]
set phy_nets [get_nets -of_objects [get_ports {rx_* tx_*}]]
set_dont_touch $phy_nets
global_route -start_incremental
set held [hold_released_cells $flow_dir/4_2_repair.new]
set_opt_config -keep_logic 1
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
release_resized $masters
free_cells $held
legalize_new_cells
destroy_changed_wires $snapshot
global_route -end_incremental -congestion_report_file $flow_dir/logs/4_3_hold_congestion.rpt
unset_dont_touch $phy_nets
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_core_clock core_clk
report_timing_summary
report_checks -path_delay min -path_group core_clk -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_new_cells $released $flow_dir/4_3_hold.new
save_stage 4_3_hold
