# the worst clock pin slew of each clock leaf of the released top, at the
# slow corner on its own extraction
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/query.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl

read_db $::env(RELEASE_DIR)/6_final.odb
read_sdc $::env(SDC)
source $::platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RELEASE_DIR)/6_final_[string tolower $corner].spef

set leaves [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  set net [[$iterm getNet] getName]
  if {![dict exists $leaves $net] || [dict get $leaves $net] < $slew} { dict set leaves $net $slew }
}

set table [open $::env(LEAVES).tmp w]
foreach net [lsort -dictionary [dict keys $leaves]] {
  puts $table [format "%s %.1f" $net [dict get $leaves $net]]
}
close $table
file rename -force $::env(LEAVES).tmp $::env(LEAVES)
puts "leaves: [dict size $leaves] clock leaves"
