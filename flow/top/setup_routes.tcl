# setup at the slow corner on the routed top's extracted wires. The hold
# repair runs at the fast corner alone, and its buffers can take a path's
# setup slack at the slow one; repair here touches only the paths that miss
# the margin, and the router redraws only the nets whose pins changed.
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/clocks.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
source $::env(FLOW_ROOT)/flow/eco/edits.tcl
if {$corner ne "SS"} { error "setup_routes.tcl needs CORNER=SS, not $corner" }
open_stage 5_2_route

set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set spef $flow_dir/5_2_setup_ss.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
report_timing_summary

set phy_nets [get_nets -of_objects [get_ports {rx_* tx_*}]]
set_dont_touch $phy_nets
set_opt_config -keep_logic 1
set snapshot [pin_snapshot]
set masters [master_snapshot]
mark_placed_cells
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
release_resized $masters
legalize_new_cells
global_route -end_incremental
unset_dont_touch $phy_nets
destroy_changed_wires $snapshot

route_changed_nets 5_2_setup

extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
report_timing_summary
file delete $spef

save_stage 5_2_setup
