proc ports_like {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { error "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# ports evenly spaced along a straight stretch of the outline, in microns; with on_edge,
# each pin is moved onto the nearest free track and wholly inside the die edge, as the
# router and the die-boundary check need
proc place_line {names x0 y0 x1 y1 layer {on_edge 0}} {
  set count [llength $names]
  set steps [expr {max(1, $count - 1)}]
  set at 0
  foreach name $names {
    set x [expr {$x0 + ($x1 - $x0) * $at / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $at / double($steps)}]
    if {$on_edge} {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $x $y]
    }
    incr at
  }
}
