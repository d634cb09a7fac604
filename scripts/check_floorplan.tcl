# openroad -exit scripts/check_floorplan.tcl, with LEFS, DEF and LEVEL (lane or top) in the environment
set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
source $root/flow/$level/settings.tcl
source $root/flow/common/query.tcl
source $root/flow/common/scan.tcl

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set faults {}
proc fault {text} { lappend ::faults $text; puts "FAIL: $text" }
proc microns {value} { expr {double($value) / $::dbu} }
proc near {a b tolerance} { expr {abs($a - $b) <= $tolerance} }
proc layer_number {name} { [$::tech findLayer $name] getRoutingLevel }
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { fault "no port $name"; return {} }
  set pins [$bterm getBPins]
  if {![llength $pins]} { fault "port $name has no pin"; return {} }
  set box [[lindex $pins 0] getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
    [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
}

# the input port that drives a net through buffers and inverters, marked
# inverted after an odd number of inverters. Timing repair can string a few
# dozen of them on scan_en.
proc source_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [expr {$inverted ? "inverted [$bterm getName]" : [$bterm getName]}] }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inputs [inst_inputs [$driver getInst]]
    if {[llength $inputs] != 1} break
    if {[string match *INV* [[[$driver getInst] getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# placement is legal and complete
if {[catch {check_placement} message]} { fault "check_placement: $message" }
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { fault "[$inst getName] is not placed"; break }
}

# every cell and macro is on both supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
if {$open_supplies} { fault "$open_supplies supply pins are unconnected" }

# signal pins and supply pins stay within the level's layers
set top_level [layer_number $top_layer]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} { fault "pin [$bterm getName] on [$layer getName], above $top_layer" }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne $power_pin_layer} {
        fault "supply pin [$bterm getName] on [$layer getName], not $power_pin_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        fault "[$net getName] grid on [$layer getName], above $top_layer"
        break
      }
    }
  }
}

# scan: every scan flip-flop on one chain of the planned clock, none too long,
# none ending on a synchronizer's first stage
# the scan flip-flop and the port that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 20 && [llength $nets]} {incr depth} {
    set onward {}
    foreach net $nets {
      foreach bterm [$net getBTerms] { lappend found port [$bterm getName] }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found flop $inst
        } elseif {[llength [inst_inputs $inst]] == 1 && ![is_register $inst]} {
          foreach out [inst_outputs $inst] { lappend onward [$out getNet] }
        }
      }
    }
    set nets $onward
  }
  return $found
}

set on_chain {}
foreach chain $scan_chains {
  lassign $chain index clock
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  set ends_at_port 0
  while {$net ne "NULL"} {
    set next ""
    foreach {kind load} [scan_loads $net] {
      if {$kind eq "flop"} { set next $load } elseif {$load eq "scan_out\[$index\]"} { set ends_at_port 1 }
    }
    if {$next eq ""} break
    if {[dict exists $on_chain [$next getName]]} { fault "chain $index loops at [$next getName]"; break }
    dict set on_chain [$next getName] $index
    if {[clock_port $next] ne $clock} { fault "chain $index ($clock) holds [$next getName] on [clock_port $next]" }
    set enable [source_port [[$next findITerm SE] getNet]]
    if {$enable ne "scan_en"} { fault "[$next getName] SE is driven from '$enable', not scan_en" }
    set last $next
    incr length
    set ends_at_port 0
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0 || !$ends_at_port} { fault "chain $index does not reach scan_out\[$index\]" }
  if {$length > $scan_max_length} { fault "chain $index holds $length flip-flops, over $scan_max_length" }
  if {$last ne "" && [is_first_stage $last]} { fault "chain $index ends on synchronizer stage [$last getName]" }
  puts "chain $index: $clock, $length flip-flops"
}
# spare flip-flops stay off the chains, since a metal-only fix could not
# take one out of a chain
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match spare_*_dff_* [$inst getName]]} continue
  if {[scan_twin $name] ne "" || [string match DFFHQx4* $name]} { fault "[$inst getName] is a $name, not a scan flip-flop" }
  if {[is_scan_flop $inst] && ![dict exists $on_chain [$inst getName]]} { fault "[$inst getName] is on no chain" }
}

source $root/scripts/check_floorplan_$level.tcl

if {[llength $faults]} {
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: $level passes"
