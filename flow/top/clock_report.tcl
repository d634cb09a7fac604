# core_clk arrival, midway between early and late, at the clock pins of the
# top's registers, the SRAMs and the lanes. A lane's own tree adds its view's
# insertion behind its pin. The timer also lists a lane's rx_fclk and tx_clk
# pins under core_clk, and these are left out.
proc clock_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    set name [get_full_name $pin]
    switch -glob $name {
      */rx_fclk - */tx_clk continue
      */core_clk { set kind lanes }
      */clk { set kind srams }
      default { set kind registers }
    }
    dict lappend arrivals $kind [list $name [expr {($early + $late) / 2.0}]]
  }
  return $arrivals
}

proc report_core_clock {clock} {
  set arrivals [clock_arrivals $clock]
  puts [format "%-10s %6s %9s %9s %9s %9s" sinks count min mean max spread]
  foreach kind {registers srams lanes} {
    if {![dict exists $arrivals $kind]} { puts [format "%-10s none" $kind]; continue }
    set values [lmap entry [dict get $arrivals $kind] { lindex $entry 1 }]
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f" $kind [llength $values] $least $mean $most [expr {$most - $least}]]
  }
  foreach kind {lanes srams} {
    if {![dict exists $arrivals $kind]} continue
    foreach entry [lsort -index 0 -dictionary [dict get $arrivals $kind]] {
      puts [format "  %-46s %8.1f" {*}$entry]
    }
  }
}
