# release 1.3's flush fix on the spare-cell top, in metal only: the pins that
# scripts/fix_map.py lists are joined to their new nets, every cell stays as it
# was, fill included, and only the nets whose pins changed are routed again
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
source $::env(FLOW_ROOT)/flow/eco/edits.tcl

read_db $::env(SPARE_DIR)/6_final.odb
read_sdc $::env(SDC)
source $::platform/setRC.tcl
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set snapshot [pin_snapshot]
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# names as the edits write them
set insts [dict create]
foreach inst [$block getInsts] { dict set insts [plain_name [$inst getName]] $inst }
set nets [dict create]
foreach net [$block getNets] { dict set nets [plain_name [$net getName]] $net }

proc fix_connect {inst_name pin net_name} {
  global insts nets block
  if {![dict exists $insts $inst_name]} { error "fix: no cell $inst_name" }
  set iterm [[dict get $insts $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { error "fix: no pin $pin on $inst_name" }
  if {![dict exists $nets $net_name]} {
    if {![string match fix_1_3_* $net_name]} { error "fix: no net $net_name in the spare-cell top" }
    dict set nets $net_name [odb::dbNet_create $block $net_name]
  }
  $iterm disconnect
  $iterm connect [dict get $nets $net_name]
}
source $::env(EDITS)

destroy_changed_wires $snapshot
global_route -end_incremental -congestion_report_file $flow_dir/logs/5_2_route_congestion.rpt
if {[llength [$block getInsts]] != $cells_before} { error "fix: the cell count changed" }

# Released wires are kept: the router's markers after the call are reported
# and stop the stage, since a metal-only change has no cells to move aside.
detailed_route -output_drc $flow_dir/logs/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
detailed_route -check_only -output_drc $flow_dir/logs/5_2_route_check.rpt
set report [open $flow_dir/logs/5_2_route_check.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $flow_dir/logs/5_2_route_antenna.rpt]
puts "route: $markers markers, $antennas antenna violations"
if {$markers || $antennas} { error "fix: $markers route markers and $antennas antenna violations left" }

save_stage 5_3_fill
