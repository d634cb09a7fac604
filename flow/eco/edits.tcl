# plain names without the escapes that the database keeps before brackets
proc plain_name {name} {
  string map {\\ {}} $name
}

proc escaped_name {name} {
  regsub -all {([][])} $name {\\\1}
}

proc is_fill {inst} {
  string match -nocase {*FILLER*} [[$inst getMaster] getName]
}

# every signal net's pins with their cell, master and place, before an edit
proc pin_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set snapshot [$net getName] [net_pins $net]
  }
  return $snapshot
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] { lappend pins [list [$bterm getName]] }
  lsort $pins
}

# Wires stay only on nets whose pins are as they were: a net that gained,
# lost or moved a pin loses its wire, so that the router draws it anew.
proc destroy_changed_wires {snapshot} {
  set destroyed 0
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [net_pins $net]} {
      incr kept
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "wires destroyed on $destroyed changed nets, $kept nets kept as they were"
  return $destroyed
}

# Unchanged cells are locked while the detailed placer legalizes the new and
# resized ones, and set PLACED again afterwards.
proc legalize_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getUserFlag1]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  puts "legalized with [llength $locked] cells locked"
}

# cells placed before an edit, flagged so that legalize_new_cells holds them
proc mark_placed_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setUserFlag1
      incr count
    } else {
      $inst clearUserFlag1
    }
  }
  return $count
}

# cells whose master changed since a snapshot of masters
proc master_snapshot {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# resized cells may move in legalization, so they lose the flag that locks them
proc release_resized {masters} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      $inst clearUserFlag1
      incr count
    }
  }
  puts "cells resized: $count"
  return $count
}

# Repairs may change the new cells alone; every released cell is held and
# locked, so that it keeps its size and place: new loads get buffers, and
# hold buffers find room without pushing released cells aside, which hold
# repair otherwise does. Returns the cells held, to free them after.
proc hold_released_cells {new_cells_file} {
  set block [ord::get_db_block]
  set channel [open $new_cells_file]
  set free [dict create]
  foreach name [split [string trim [read $channel]] "\n"] { dict set free $name 1 }
  close $channel
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]] || [$inst isFixed] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    lappend held $inst
  }
  puts "repairs may change [dict size $free] cells; [llength $held] cells held as released"
  return $held
}

proc free_cells {held} {
  foreach inst $held {
    $inst setDoNotTouch 0
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}

# names of the cells that a session added, for the next session's repairs
proc write_new_cells {before file} {
  set channel [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]] && ![is_fill $inst]} { puts $channel [$inst getName] }
  }
  close $channel
}

# The router draws the nets that have no wire, then its own check and a trace
# of the metal run; a marker or a wiring fault stops the stage.
proc route_changed_nets {stage} {
  global flow_dir top_layer
  detailed_route -output_drc $flow_dir/logs/${stage}_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
  detailed_route -check_only -output_drc $flow_dir/logs/${stage}_check.rpt
  set report [open $flow_dir/logs/${stage}_check.rpt]
  set markers [regexp -all {violation type} [read $report]]
  close $report
  set faults [wiring_faults]
  puts "route: $markers markers, $faults wiring faults"
  if {$markers || $faults} { error "route: $markers markers and $faults wiring faults left" }
  check_placement -verbose
}
