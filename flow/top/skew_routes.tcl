# Register clock arrivals at SS on the routed top's extracted wires. A leaf
# buffer whose latest register arrives more than clock_port_spread after the
# mean gets the clock buffer that brings that register earliest, and the
# router draws its two nets again.
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/clocks.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
source $::env(FLOW_ROOT)/flow/top/clock_report.tcl
source $::env(FLOW_ROOT)/flow/eco/edits.tcl
if {$corner ne "SS"} { error "skew_routes.tcl needs CORNER=SS, not $corner" }
open_stage 5_2_setup

set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set spef $flow_dir/5_2_skew_ss.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
report_timing_summary

# latest register of each leaf, against the mean of all registers
proc late_leaves {bound} {
  set registers [dict get [clock_arrivals core_clk] registers]
  set values [lmap entry $registers { lindex $entry 1 }]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set latest [dict create]
  foreach entry $registers {
    lassign $entry name arrival
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]]
    set leaf [get_full_name $driver]
    if {![dict exists $latest $leaf] || $arrival > [lindex [dict get $latest $leaf] 1]} {
      dict set latest $leaf [list $name $arrival]
    }
  }
  set late {}
  dict for {leaf entry} $latest {
    if {[lindex $entry 1] - $mean > $bound} { lappend late [list $leaf {*}$entry] }
  }
  puts [format "skew: registers %d, mean %.1f ps, latest %.1f ps after it, %d leaves over %.1f ps" \
    [llength $values] $mean [expr {[tcl::mathfunc::max {*}$values] - $mean}] [llength $late] $bound]
  return $late
}

proc arrival {name} {
  set pin [get_pins $name]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc latest_arrival {registers} {
  tcl::mathfunc::max {*}[lmap register $registers { arrival $register }]
}

proc driver_cell {pin} {
  get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]]
}

# Late leaves often share one slow parent net, which no leaf size mends, so
# each parent of late leaves is sized first for the latest of their
# registers. Each late leaf then keeps the clock buffer under which its
# latest register arrives earliest; a larger buffer also loads the net above
# it. A trial is judged on the wires before routing, which can leave a leaf a
# few ps over, so a second and third pass judge again on the routed wires.
set phy_nets [get_nets -of_objects [get_ports {rx_* tx_*}]]
for {set pass 1} {$pass <= 3} {incr pass} {
  set late [late_leaves $clock_port_spread]
  if {![llength $late]} break
  set_dont_touch $phy_nets
  set snapshot [pin_snapshot]
  set masters [master_snapshot]
  mark_placed_cells
  set parents [dict create]
  foreach entry $late {
    lassign $entry leaf register arrival
    set parent [driver_cell $leaf/A]
    if {[string match clkbuf_* $parent]} { dict lappend parents $parent $register }
  }
  dict for {parent registers} $parents {
    set cell [get_cells $parent]
    set best [get_property $cell ref_name]
    set before [latest_arrival $registers]
    set best_arrival $before
    foreach buffer $clock_buffers {
      replace_cell $cell $buffer
      set trial [latest_arrival $registers]
      if {$trial < $best_arrival} {
        set best $buffer
        set best_arrival $trial
      }
    }
    replace_cell $cell $best
    puts [format "skew: pass %d, parent %s %s, latest of %d registers %.1f to %.1f ps" \
      $pass $parent $best [llength $registers] $before $best_arrival]
  }
  foreach entry $late {
    lassign $entry leaf register arrival
    set cell [get_cells $leaf]
    set best [get_property $cell ref_name]
    set best_arrival [arrival $register]
    foreach buffer $clock_buffers {
      replace_cell $cell $buffer
      set trial [arrival $register]
      if {$trial < $best_arrival} {
        set best $buffer
        set best_arrival $trial
      }
    }
    replace_cell $cell $best
    puts [format "skew: pass %d, %s %s, %s %.1f to %.1f ps" $pass $leaf $best $register $arrival $best_arrival]
  }
  set resized [release_resized $masters]
  if {$resized} {
    global_route -start_incremental
    legalize_new_cells
    global_route -end_incremental
  }
  unset_dont_touch $phy_nets
  destroy_changed_wires $snapshot

  route_changed_nets 5_2_skew

  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
  read_spef $spef
  report_timing_summary
  if {!$resized} break
}
set left [late_leaves $clock_port_spread]
file delete $spef
if {[llength $left]} { error "skew: [llength $left] leaves still over $clock_port_spread ps after routing" }

save_stage 5_2_skew
