# latency midway between early and late, and slew, at the rising-edge register clock pins of each clock
proc clock_tree_figures {clock} {
  set latencies {}
  set slew 0.0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    lappend latencies [expr {($early + $late) / 2.0}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {![llength $latencies]} { return {} }
  set least [tcl::mathfunc::min {*}$latencies]
  set most [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  dict create sinks [llength $latencies] min $least mean $mean max $most skew [expr {$most - $least}] slew $slew
}

proc report_clock_trees {clocks} {
  puts [format "%-10s %6s %9s %9s %9s %9s %9s" clock sinks min mean max skew slew]
  foreach clock $clocks {
    set figures [clock_tree_figures $clock]
    if {![dict size $figures]} { puts [format "%-10s no registers" $clock]; continue }
    dict with figures {
      puts [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $sinks $min $mean $max $skew $slew]
    }
  }
}

# the slew at every pin on the clock network: tree cells, clock gates and register clock pins
proc report_clock_network_slew {limit} {
  set worst 0.0
  set over 0
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    if {$slew > $limit} { incr over }
    set worst [expr {max($worst, $slew)}]
  }
  puts [format "clock network slew: worst %.1f, %d pins over %.1f" $worst $over $limit]
}

# worst setup and hold per path group, with the totals
proc report_timing_summary {} {
  report_checks -path_delay max -group_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 1 -format end -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
