# run in a layout stage's environment, with STAGE and SDC
source $::env(FLOW_ROOT)/flow/common/stage.tcl
open_stage $::env(STAGE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set faults 0
proc fault {text} { incr ::faults; puts "FAIL: $text" }

# every endpoint timed, every register clocked, every port given a delay
if {![check_setup -verbose]} { fault "check_setup finds gaps in $::env(SDC)" }

# legal placement
if {[catch {check_placement -verbose} message]} { fault "check_placement: $message" }

# macros fixed inside the core, upright or mirrored, and apart from one another
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} { fault "macro $name is not fixed" }
  if {[$inst getOrient] ni {R0 MX MY R180}} { fault "macro $name is turned [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fault "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "macros: [llength $macros]"

# every supply pin on its net, and every grid shape joined to the grid
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} { fault "[llength $open_pins] supply pins unconnected: [lrange $open_pins 0 4]" }
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} connected] || !$connected} {
    fault "[$net getName] grid has unconnected shapes"
  }
}

if {$faults} {
  puts "check_placed: $faults faults"
  exit 1
}
puts "check_placed: $design [file tail $::env(SDC)] passes"
