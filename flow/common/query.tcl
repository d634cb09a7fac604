proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}
}

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc inst_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend found $iterm }
  }
  return $found
}

proc inst_outputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend found $iterm }
  }
  return $found
}

# the port that clocks a register, traced back through buffers, delay cells and clock gates
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [lindex [inst_inputs $cell] 0] }
    if {$iterm eq ""} { return "" }
  }
  return ""
}

# registers reached from a net through at most depth cells of logic
proc registers_after {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
    } elseif {$depth > 0} {
      foreach out [inst_outputs $inst] {
        lappend found {*}[registers_after [$out getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# registers and cells that drive a net through at most depth cells of logic
proc registers_before {net depth} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} { return {} }
  set inst [$driver getInst]
  if {[is_register $inst]} { return [list $inst] }
  if {$depth == 0} { return {} }
  set found {}
  foreach in [inst_inputs $inst] {
    lappend found {*}[registers_before [$in getNet] [expr {$depth - 1}]]
  }
  return [lsort -unique $found]
}

# every cell on the path from a clock port to an output port
proc clock_path_cells {bterm} {
  set found {}
  set net [$bterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend found $inst
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [lindex [inst_inputs $inst] 0] }
    if {$iterm eq ""} break
    set net [$iterm getNet]
  }
  return $found
}

proc inst_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}
}

# cell area over the area of the rows, which leaves out macros, their halos and the notch
proc row_utilization {} {
  set block [ord::get_db_block]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}] }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy]}]
  }
  expr {$cells / $rows}
}
