# the ECO's nets routed in detail, with every other wire kept; the router
# loads the sound wires and routes only what the edits left open
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
source $::env(FLOW_ROOT)/flow/eco/edits.tcl
open_stage 4_3_hold

set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

proc route_markers {report} {
  detailed_route -check_only -output_drc $report
  set channel [open $report]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  return $markers
}

# nets named by the router's markers
proc marker_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  lsort -unique [regexp -all -inline {net:\S+} $text]
}

# A call that ends with markers left is followed by others. The new wires
# over the SRAMs' M4 pins crowd M5 and M6 there, and the router can stop on
# shorts that it keeps remaking, so the wires of every net that a marker
# names, released nets too, are taken out before the next call.
proc route_to_clean {flow_dir top_layer} {
  set block [ord::get_db_block]
  for {set call 1} {$call <= 4} {incr call} {
    detailed_route -output_drc $flow_dir/logs/5_1_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
    set markers [route_markers $flow_dir/logs/5_1_route_check.rpt]
    puts "route call $call: $markers markers"
    file copy -force $flow_dir/logs/5_1_route_check.rpt $flow_dir/logs/5_1_route_check_$call.rpt
    if {$markers == 0 || $call == 4} break
    set cleared {}
    foreach name [marker_nets $flow_dir/logs/5_1_route_check.rpt] {
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
    puts "route call $call: wires taken out under markers: $cleared"
  }
  if {$markers == 0} { return 0 }
  finish_routing
  route_markers $flow_dir/logs/5_1_route_check.rpt
}
route_to_clean $flow_dir $top_layer

# Rerouted long nets can break antenna rules again, so the check and repair
# run until clean, up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $flow_dir/logs/5_1_route_antenna_$round.rpt]
  puts "antenna round $round: $antennas violations"
  if {$antennas == 0} break
  repair_antennas
  route_to_clean $flow_dir $top_layer
}

# what the router left, by its own checker and by a trace of the metal
set markers [route_markers $flow_dir/logs/5_1_route_check.rpt]
set faults [wiring_faults]
puts "route: $markers markers, $faults wiring faults"
if {$markers || $faults} { error "route: $markers markers and $faults wiring faults left" }

save_stage 5_1_route
