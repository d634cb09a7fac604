source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/query.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
open_stage 2_3_scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# a tenth over the utilization, so that the placer spreads the cells evenly
set density [expr {min(0.9, [row_utilization] + 0.1)}]

# names as the netlist gives them, without the database's escapes
proc registers_matching {expression count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp $expression [string map {\\ {}} [$inst getName]]]} continue
    if {[is_register $inst]} { lappend found $inst }
  }
  if {$count && [llength $found] != $count} { error "[llength $found] registers match $expression, not $count" }
  return $found
}

# centre of the pins of an instance whose names match, in microns
proc pins_centre {inst pattern} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  }
  if {![llength $xs]} { error "[$inst getName] has no pin $pattern" }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc port_centre {names} {
  set y 0.0
  foreach name $names {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  }
  expr {$y / [llength $names]}
}

# the point at a fraction of the length of a path of straight legs
proc along {points fraction} {
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set left [expr {$fraction * $length}]
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$left <= $leg} {
      set part [expr {$leg > 0 ? $left / $leg : 0.0}]
      return [list [expr {$x0 + $part * ($x1 - $x0)}] [expr {$y0 + $part * ($y1 - $y0)}]]
    }
    set left [expr {$left - $leg}]
  }
  lrange $points end-1 end
}

# an inclusive region around a point, sized for its registers at the placement
# density and moved up a region's height while it overlaps one made before
set taken {}
proc stage_region {name x y members} {
  global block dbu row_height density taken
  set area 0.0
  foreach inst $members { set area [expr {$area + [inst_area $inst]}] }
  set height [expr {12 * $row_height}]
  set width [expr {max(4.0, $area / $density / $height)}]
  set left [expr {round(($x - $width / 2) * $dbu)}]
  set right [expr {round(($x + $width / 2) * $dbu)}]
  set bottom [expr {round(($y - $height / 2) * $dbu)}]
  set step [expr {round(($height + 2 * $row_height) * $dbu)}]
  set clear 0
  while {!$clear} {
    set clear 1
    foreach box $taken {
      lassign $box x0 y0 x1 y1
      if {$left < $x1 && $right > $x0 && $bottom < $y1 && $bottom + $step > $y0} {
        set clear 0
        incr bottom $step
        break
      }
    }
  }
  set top [expr {$bottom + round($height * $dbu)}]
  lappend taken [list $left $bottom $right $top]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  foreach inst $members { $region addInst $inst }
  puts [format "region %s: %d registers at %.1f %.1f um" $name [llength $members] \
    [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]]
}

# lanes by the index of their rx_fclk port, banks by their SRAM
set lanes {}
set columns {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "lsi_lane"} {
    set port [lindex [[[$inst findITerm rx_fclk] getNet] getBTerms] 0]
    regexp {_([0-7])$} [$port getName] -> index
    dict set lanes $index $inst
  }
  if {$master eq "fakeram7_2048x39"} {
    regexp {(\d+)} [$inst getName] -> index
    dict set columns [expr {$index / 2}] [expr {$index % 2}] [$inst getBBox]
  }
}
set lane_top [expr {[[[dict get $lanes 0] getBBox] yMax] / double($dbu)}]

# each bank controller in its half of the logic column between the two SRAMs
# of its pair, beside the pin edge of its own SRAM
set column_entry {}
foreach pair [lsort -integer [dict keys $columns]] {
  set left [dict get $columns $pair 0]
  set right [dict get $columns $pair 1]
  set x0 [expr {[$left xMax] + round($halo * $dbu)}]
  set x2 [expr {[$right xMin] - round($halo * $dbu)}]
  set x1 [expr {($x0 + $x2) / 2}]
  foreach side {0 1} from [list $x0 $x1] to [list $x1 $x2] {
    set bank [expr {2 * $pair + $side}]
    set members [registers_matching "^g_lane\\\[$bank\\\]\\.u_bank\\." 0]
    set region [odb::dbRegion_create $block bank_$bank]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $from [$left yMin] $to [$left yMax]
    foreach inst $members { $region addInst $inst }
    dict set column_entry $bank [list [expr {($from + $to) / 2.0 / $dbu}] [expr {[$left yMin] / double($dbu)}]]
    puts "region bank_$bank: [llength $members] registers"
  }
}

# Channel stages stand at one and two thirds of the route between a lane's
# pins and its bank's column, through the strip above the lanes. Each
# direction keeps its own band of the strip.
foreach index [lsort -integer [dict keys $lanes]] {
  set lane [dict get $lanes $index]
  lassign [dict get $column_entry $index] column_x column_y
  lassign [pins_centre $lane bank_out_*] pin_x pin_y
  set y [expr {$lane_top + 6}]
  set routes [list to_bank [list $pin_x $pin_y $pin_x $y $column_x $y $column_x $column_y]]
  lassign [pins_centre $lane bank_in_*] pin_x pin_y
  set y [expr {$lane_top + 12}]
  lappend routes to_lane [list $column_x $column_y $column_x $y $pin_x $y $pin_x $pin_y]
  foreach {direction route} $routes {
    foreach stage {0 1} {
      lassign [along $route [expr {($stage + 1) / 3.0}]] x y
      stage_region channel_${index}_${direction}_$stage $x $y \
        [registers_matching "^g_lane\\\[$index\\\]\\.u_channel\\.${direction}_(slot|valid)\\\[$stage\\\]" 20]
    }
  }
}

# Generator slots leave the input register beside the AXI4-Stream pins and
# pass one stage at a third and one at two thirds of the way to each lane;
# the room of a lane comes back through a stage half way.
set feed_x [expr {$left_column / 2}]
set slot_bits {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18}
foreach index [lsort -integer [dict keys $lanes]] {
  set lane [dict get $lanes $index]
  set names [lmap bit [lrange $slot_bits 0 17] { format {axis_tdata[%d]} [expr {18 * $index + $bit}] }]
  lassign [pins_centre $lane gen_slot*] pin_x pin_y
  set y [expr {$lane_top + 20}]
  set route [list $feed_x [port_centre $names] $feed_x $y $pin_x $y $pin_x $pin_y]
  set bits [join [lmap bit $slot_bits { expr {19 * $index + $bit} }] |]
  foreach stage {0 1} {
    lassign [along $route [expr {($stage + 1) / 3.0}]] x y
    stage_region generator_${index}_$stage $x $y [concat \
      [registers_matching "^u_gen\\.spread_slot\\\[$stage\\\]\\\[($bits)\\\]" 19] \
      [registers_matching "^u_gen\\.spread_valid\\\[$stage\\\]\\\[$index\\\]" 1]]
  }
  lassign [along $route 0.5] x y
  stage_region room_$index $x [expr {$y + 8}] [registers_matching "^u_gen\\.room_stage1\\\[$index\\\]" 1]
}

global_placement -timing_driven -routability_driven -density $density

# slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -format end
report_worst_slack -max -digits 1

save_stage 3_1_global_place
