set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/common/stage.tcl
set level [expr {$design eq "hirson_lsi" ? "top" : "lane"}]
source $::env(FLOW_ROOT)/flow/$level/settings.tcl
open_stage 5_1_spare
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# length, vias and extent of every wire, to find the nets that the router touches
proc wire_prints {} {
  set prints [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set box [$wire getBBox]
    dict set prints [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $prints
}
set before [wire_prints]
set planned {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} { lappend planned [$net getName] }
}
puts "route: [llength $planned] nets without wires: $planned"

# A call that leaves markers is followed by another, after the wires of the
# nets that the markers name are taken out.
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $flow_dir/logs/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
  detailed_route -check_only -output_drc $flow_dir/logs/5_2_route_check.rpt
  set report [open $flow_dir/logs/5_2_route_check.rpt]
  set text [read $report]
  close $report
  set markers [regexp -all -line {^violation type} $text]
  puts "route call $call: $markers markers"
  if {$markers == 0} break
  foreach name [lsort -unique [regexp -all -inline {net:\S+} $text]] {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
}
set antennas [check_antennas -report_file $flow_dir/logs/5_2_route_antenna.rpt]
set faults [wiring_faults]
puts "route: $markers markers, $antennas antenna violations, $faults wiring faults"

# nets that the router touched besides the spares' own
set after [wire_prints]
set touched {}
dict for {name print} $after {
  if {$name in $planned} continue
  if {![dict exists $before $name] || [dict get $before $name] ne $print} { lappend touched $name }
}
puts "route: [llength $planned] spare nets routed, [llength $touched] other nets touched: $touched"

# The routed stage is filled already, so it takes the name of the fill stage,
# which the level's own final script opens.
save_stage 5_3_fill
if {$markers || $antennas || $faults} { error "route: $markers markers, $antennas antenna violations and $faults wiring faults are left" }
