set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/query.tcl
source $::env(FLOW_ROOT)/flow/eco/edits.tcl
set level [expr {$design eq "hirson_lsi" ? "top" : "lane"}]
source $::env(FLOW_ROOT)/flow/$level/settings.tcl
source $::env(FLOW_ROOT)/flow/spare/settings.tcl
source $::env(FLOW_ROOT)/flow/spare/$level.tcl

read_db $::env(RELEASE_DIR)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers
set snapshot [pin_snapshot]
global_route -start_incremental

# rows by their y
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# room for spares: the runs of abutting fill cells in each row
set fills [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} continue
  set box [$inst getBBox]
  dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set runs [dict create]
dict for {y cells} $fills {
  set cells [lsort -integer -index 0 $cells]
  dict set fills $y $cells
  set row_runs {}
  set start -1
  set end -1
  foreach cell $cells {
    lassign $cell x0 x1
    if {$x0 != $end} {
      if {$start >= 0} { lappend row_runs [list $start $end] }
      set start $x0
    }
    set end $x1
  }
  lappend row_runs [list $start $end]
  dict set runs $y $row_runs
}
set row_ys [lsort -integer [dict keys $runs]]
puts "spare: [llength [concat {*}[dict values $fills]]] fill cells in [llength $row_ys] rows"

proc nearest_room {width x y} {
  global runs row_ys site_width row_height
  set best {}
  set best_distance 1e18
  set order [lsort -real -index 0 [lmap row_y $row_ys { list [expr {abs($row_y + $row_height / 2 - $y)}] $row_y }]]
  foreach entry $order {
    lassign $entry dy row_y
    if {$dy >= $best_distance} break
    foreach run [dict get $runs $row_y] {
      lassign $run x0 x1
      if {$x1 - $x0 < $width} continue
      set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
      set left [expr {$x0 + ($left - $x0) / $site_width * $site_width}]
      set distance [expr {$dy + abs($left + $width / 2 - $x)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $row_y $left]
      }
    }
  }
  if {![llength $best]} { error "spare: no room for a cell $width wide" }
  return $best
}

# The fill under a spare is removed and its run split. The slivers of the
# removed fill cells are filled again once every spare stands.
set removed_fill 0
proc take_room {row_y left width} {
  global runs fills removed_fill
  set row_runs {}
  foreach run [dict get $runs $row_y] {
    lassign $run x0 x1
    if {$left < $x0 || $left + $width > $x1} {
      lappend row_runs $run
      continue
    }
    if {$left > $x0} { lappend row_runs [list $x0 $left] }
    if {$left + $width < $x1} { lappend row_runs [list [expr {$left + $width}] $x1] }
  }
  dict set runs $row_y $row_runs
  set kept {}
  foreach cell [dict get $fills $row_y] {
    lassign $cell x0 x1 inst
    if {$x1 > $left && $x0 < $left + $width} {
      odb::dbInst_destroy $inst
      incr removed_fill
    } else {
      lappend kept $cell
    }
  }
  dict set fills $row_y $kept
}

proc place_spare {name master_name x y} {
  global db block rows
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spare: no cell $master_name" }
  set width [$master getWidth]
  lassign [nearest_room $width $x $y] row_y left
  take_room $row_y $left $width
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { error "spare: can't make $name" }
  $inst setOrient [dict get $rows $row_y]
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# registers of each unit, found by name
set unit_registers [dict create]
set prefixes {}
foreach {unit unit_prefixes recipe} $spare_units {
  dict set unit_registers $unit {}
  foreach prefix $unit_prefixes { lappend prefixes $prefix $unit }
}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  foreach {prefix unit} $prefixes {
    if {[string first $prefix $name] == 0 && [is_register $inst]} {
      dict lappend unit_registers $unit $inst
      break
    }
  }
}

# clock leaves of the spares' clock, with their worst clock pin slew at SS
set leaves {}
set channel [open $::env(LEAVES)]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line net_name slew
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set sinks [lmap iterm [$net getITerms] { expr {[[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]} }]
  if {[clock_port [[lindex $sinks 0] getInst]] ne $spare_clock_port} continue
  lappend leaves [list $net [$driver getInst] $slew [llength $sinks]]
}
close $channel
set open_leaves [lmap leaf $leaves { expr {[lindex $leaf 2] <= $spare_leaf_slew && [lindex $leaf 3] < $spare_leaf_sinks ? $leaf : [continue]} }]
puts "spare: [llength $leaves] leaves of $spare_clock_port, [llength $open_leaves] with room"

# groups
set reach [expr {round($spare_leaf_reach * $dbu)}]
set record [open $flow_dir/spares.txt.tmp w]
set spare_count 0
foreach {unit unit_prefixes recipe} $spare_units {
  set registers [dict get $unit_registers $unit]
  if {![llength $registers]} { error "spare: no registers match $unit_prefixes" }
  set xs [lmap inst $registers { lindex [center $inst] 0 }]
  set ys [lmap inst $registers { lindex [center $inst] 1 }]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  puts [format "spare group %s: %d registers, middle at %.2f %.2f um" $unit [llength $registers] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  # Each spare flip-flop takes the nearest leaf with room that no other spare
  # has taken and stands beside its buffer, so that a metal-only fix never
  # needs to wire a clock.
  set cells {}
  for {set index 0} {$index < [dict get $recipe dff]} {incr index} {
    set ranked [lsort -integer -index 0 [lmap leaf $open_leaves {
      lassign [center [lindex $leaf 1]] bx by
      list [expr {abs($bx - $x) + abs($by - $y)}] $leaf
    }]]
    if {![llength $ranked]} { error "spare: no clock leaf with room is left for $unit" }
    set leaf [lindex $ranked 0 1]
    set open_leaves [lsearch -all -inline -not -exact $open_leaves $leaf]
    lassign $leaf net buffer slew sinks
    lassign [center $buffer] bx by
    set flop [place_spare spare_${unit}_dff_$index [dict get $spare_masters dff] $bx $by]
    set gap [distance $flop $buffer]
    if {$gap > $reach} { error "spare: [$flop getName] stands [expr {$gap / $dbu}] um from its leaf buffer" }
    [$flop findITerm CLK] connect $net
    lappend cells $flop
    puts $record [format "%s %s dff %s %.3f %.3f %s %s %.1f %d %.2f" [$flop getName] $unit [[$flop getMaster] getName] \
      {*}[lmap value [center $flop] { expr {double($value) / $dbu}}] [$net getName] [$buffer getName] $slew $sinks \
      [expr {double($gap) / $dbu}]]
  }

  # ties of the group
  set high_net [odb::dbNet_create $block spare_${unit}_tie_hi]
  set low_net [odb::dbNet_create $block spare_${unit}_tie_lo]
  set high [place_spare spare_${unit}_tiehi $spare_tie_high $x $y]
  set low [place_spare spare_${unit}_tielo $spare_tie_low $x $y]
  [$high findITerm H] connect $high_net
  [$low findITerm L] connect $low_net
  foreach tie [list $high $low] {
    puts $record [format "%s %s tie %s %.3f %.3f" [$tie getName] $unit [[$tie getMaster] getName] \
      {*}[lmap value [center $tie] { expr {double($value) / $dbu}}]]
  }

  foreach {kind count} $recipe {
    if {$kind eq "dff"} continue
    for {set index 0} {$index < $count} {incr index} {
      set inst [place_spare spare_${unit}_${kind}_$index [dict get $spare_masters $kind] $x $y]
      lappend cells $inst
      puts $record [format "%s %s %s %s %.3f %.3f" [$inst getName] $unit $kind [[$inst getMaster] getName] \
        {*}[lmap value [center $inst] { expr {double($value) / $dbu}}]]
    }
  }

  # inputs alternate between the two ties, so that both nets have loads
  set turn 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
      $iterm connect [expr {$turn % 2 ? $high_net : $low_net}]
      incr turn
    }
  }
  incr spare_count [expr {[llength $cells] + 2}]
}
close $record
file rename -force $flow_dir/spares.txt.tmp $flow_dir/spares.txt
puts "spare: $spare_count cells placed, $removed_fill fill cells removed under them"

# supplies, slivers and the changed nets' routes
global_connect
filler_placement -prefix spare_fill_ $fill_cells
check_placement -verbose

destroy_changed_wires $snapshot
global_route -end_incremental -congestion_report_file $flow_dir/logs/5_1_spare_congestion.rpt

save_stage 5_1_spare
