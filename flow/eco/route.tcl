# the ECO's nets routed in detail, with every other wire kept; the router
# loads the sound wires and routes only what the edits left open
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
source $::env(FLOW_ROOT)/flow/eco/edits.tcl
open_stage 4_3_hold

set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
detailed_route -output_drc $flow_dir/logs/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

# Rerouted long nets can break antenna rules again, so the check and repair
# run until clean, up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $flow_dir/logs/5_2_route_antenna_$round.rpt]
  puts "antenna round $round: $antennas violations"
  if {$antennas == 0} break
  repair_antennas
  detailed_route -output_drc $flow_dir/logs/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
}

# what the router left, by its own checker and by a trace of the metal
detailed_route -check_only -output_drc $flow_dir/logs/5_2_route_check.rpt
set report [open $flow_dir/logs/5_2_route_check.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
set faults [check_wiring]
puts "route: $markers markers, $faults wiring faults"

save_stage 5_2_route
