# the functional patch of release 1.2 on the released routed top: the changed
# cones from scripts/eco_cones.py, new registers on their neighbours' clock and
# scan chain, dead logic swept, new cells placed beside the cells they serve
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/query.tcl
source $::env(FLOW_ROOT)/flow/common/clocks.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
source $::env(FLOW_ROOT)/flow/eco/edits.tcl
source $::env(FLOW_ROOT)/flow/eco/settings.tcl

read_db $::env(RELEASE_DIR)/6_final.odb
read_sdc $::env(SDC)
source $::platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
remove_fillers
mark_placed_cells
set released [master_snapshot]
set snapshot [pin_snapshot]
global_route -start_incremental

# names as the patch writes them
set insts [dict create]
foreach inst [$block getInsts] { dict set insts [plain_name [$inst getName]] $inst }
set nets [dict create]
foreach net [$block getNets] { dict set nets [plain_name [$net getName]] $net }

proc find_net {name} {
  global nets block
  if {[dict exists $nets $name]} { return [dict get $nets $name] }
  if {![string match eco_1_2_* $name]} { error "patch: no net $name in the released top" }
  set net [odb::dbNet_create $block $name]
  dict set nets $name $net
  return $net
}

proc find_inst {name} {
  global insts
  if {![dict exists $insts $name]} { error "patch: no cell $name in the released top" }
  dict get $insts $name
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "patch: [$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# nets that lost a load, whose drivers may now be dead
set orphans {}
proc disconnect_pin {iterm} {
  global orphans
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend orphans [$net getName]
    $iterm disconnect
  }
}

# patch
set patch [open $::env(PATCH)]
set lines [split [read $patch] "\n"]
close $patch
set added {}
set flops {}
set rewired 0
foreach line $lines {
  if {$line eq ""} continue
  switch [lindex $line 0] {
    tie {
      lassign $line - net_name value
      set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set inst [odb::dbInst_create $block [$db findMaster $master] [string map {net tie} $net_name]]
      connect_pin $inst [expr {$value ? "H" : "L"}] [find_net $net_name]
      lappend added $inst
    }
    cell {
      lassign $line - name master inputs outputs
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} { error "patch: can't make $name of $master" }
      foreach {pin net_name} [concat $inputs $outputs] { connect_pin $inst $pin [find_net $net_name] }
      dict set insts $name $inst
      lappend added $inst
    }
    flop {
      lassign $line - name master net_name peers
      set twin [scan_twin $master]
      if {$twin eq ""} { error "patch: no scan twin of $master for $name" }
      set inst [odb::dbInst_create $block [$db findMaster $twin] [escaped_name $name]]
      connect_pin $inst QN [find_net $net_name]
      dict set insts $name $inst
      lappend added $inst
      lappend flops [list $inst [lmap peer $peers { find_inst $peer }]]
    }
    connect {
      lassign $line - name pin net_name
      connect_pin [find_inst $name] $pin [find_net $net_name]
    }
    rewire {
      lassign $line - name pin net_name
      set net [find_net $net_name]
      if {$name eq "port"} {
        set bterm [$block findBTerm $pin]
        set old [$bterm getNet]
        $bterm disconnect
        lappend orphans [$old getName]
        $bterm connect $net
      } else {
        set iterm [[find_inst $name] findITerm $pin]
        disconnect_pin $iterm
        $iterm connect $net
      }
      incr rewired
    }
    remove {
      lassign $line - name
      lappend removals [find_inst $name]
    }
    default { error "patch: unknown line $line" }
  }
}
puts "patch: [llength $added] cells added, $rewired endpoints rewired"

# registers that the new design no longer has leave their scan chain
set removed_registers 0
foreach inst [expr {[info exists removals] ? $removals : {}}] {
  set out [[$inst findITerm QN] getNet]
  set in [[$inst findITerm SI] getNet]
  foreach iterm [$out getITerms] {
    if {$iterm eq [$inst findITerm QN]} continue
    if {[[$iterm getMTerm] getName] ne "SI"} { error "patch: [$inst getName] still drives [[$iterm getInst] getName]" }
    $iterm disconnect
    $iterm connect $in
  }
  foreach bterm [$out getBTerms] { $bterm disconnect; $bterm connect $in }
  foreach iterm [$inst getITerms] { disconnect_pin $iterm }
  odb::dbInst_destroy $inst
  incr removed_registers
}

# logic left without a load, back to the registers
set swept 0
while {[llength $orphans]} {
  set net [$block findNet [lindex $orphans end]]
  set orphans [lrange $orphans 0 end-1]
  if {$net eq "NULL"} continue
  set loads [expr {[llength [$net getBTerms]] + [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]}]
  if {$loads} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} continue
  set dead 1
  foreach out [inst_outputs $inst] {
    set out_net [$out getNet]
    if {[llength [$out_net getBTerms]] || [llength [$out_net getITerms]] > 1} { set dead 0 }
  }
  if {!$dead} continue
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$iterm isSpecial] || [$pin_net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { lappend orphans [$pin_net getName] }
  }
  set outs [lmap out [inst_outputs $inst] { $out getNet }]
  odb::dbInst_destroy $inst
  foreach out_net $outs { odb::dbNet_destroy $out_net }
  incr swept
}
puts "patch: $swept dead cells swept, $removed_registers registers removed"

# places: each new cell at the middle of the placed cells it shares nets with,
# in rounds until none is left, so that cells deep in a cone follow their
# neighbours; a cell that reaches placed cells only through wide nets takes
# those, and the last resort is the middle of the new cells
proc neighbours {inst limit} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set pins [$net getITerms]
    if {[llength $pins] > $limit} continue
    foreach other $pins {
      if {[$other getInst] ne $inst} { lappend found [$other getInst] }
    }
  }
  return $found
}
proc place_between {inst others placed} {
  set xs {}
  set ys {}
  foreach other $others {
    if {[$other getPlacementStatus] eq "NONE" && ![dict exists $placed $other]} continue
    lassign [$other getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { return 0 }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  return 1
}
set placed [dict create]
foreach inst $added { set neighbour_list($inst) [neighbours $inst 40] }
for {set round 0} {$round < 100} {incr round} {
  set before [dict size $placed]
  foreach inst $added {
    if {[place_between $inst $neighbour_list($inst) $placed]} { dict set placed $inst 1 }
  }
  if {$round >= 5 && [dict size $placed] == $before} break
}
foreach inst $added {
  if {[dict exists $placed $inst]} continue
  if {[place_between $inst [neighbours $inst 100000] $placed]} { dict set placed $inst 1; continue }
  if {![place_between $inst [dict keys $placed] $placed]} { error "patch: no place for [$inst getName]" }
  puts "patch: [$inst getName] placed at the middle of the new cells"
}
foreach inst $added { $inst setPlacementStatus PLACED }

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
proc nearest {inst others} {
  lindex [lsort -integer -index 0 [lmap other $others { list [distance $inst $other] $other }]] 0 1
}

# A new register takes the clock leaf of its nearest register in the unit
# whose leaf reads at most 60 ps of slew at SS in the released top, and
# moves beside that leaf's buffer where it lies more than 25 um from it. The
# new logic is then placed again around the registers. Registers left where
# their cones put them stretched released leaves to 200 um of wire and broke
# the clock slew limit at TT, leaves of their own broke the port skew limit
# at SS, and the leaves near the slew limit in the release went over it.
set leaf_reach [expr {25 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set leaf_slew_limit 60.0
set full_leaves [dict create]
set channel [open $::env(LEAVES)]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line net_name slew
  if {$slew > $leaf_slew_limit} { dict set full_leaves $net_name 1 }
}
close $channel
proc clock_peer {inst peers} {
  global full_leaves
  set open_peers [lmap peer $peers {
    expr {[dict exists $full_leaves [[[$peer findITerm CLK] getNet] getName]] ? [continue] : $peer}
  }]
  if {![llength $open_peers]} { error "patch: every clock leaf of the unit of [$inst getName] is full" }
  nearest $inst $open_peers
}
set moved 0
foreach entry $flops {
  lassign $entry inst peers
  set leaf_buffer [[net_driver [[[clock_peer $inst $peers] findITerm CLK] getNet]] getInst]
  if {[distance $inst $leaf_buffer] <= $leaf_reach} continue
  $inst setLocation {*}[$leaf_buffer getLocation]
  incr moved
}
set registers [lmap entry $flops { lindex $entry 0 }]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    if {$inst ni $registers} { place_between $inst $neighbour_list($inst) $placed }
  }
}
puts "patch: $moved new registers moved beside their clock leaf buffers"

# new registers: the clock of that register, and a place in the chain after
# the nearest scan flip-flop of that clock whose output feeds the next one's
# scan input
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst findITerm SI] ne "NULL" && [[$inst findITerm SI] getNet] ne "NULL"} {
    lappend scan_flops $inst
  }
}
foreach entry $flops {
  lassign $entry inst peers
  set peer [clock_peer $inst $peers]
  connect_pin $inst CLK [[$peer findITerm CLK] getNet]
  set clock [clock_port $peer]
  set chosen ""
  foreach candidate [lsort -integer -index 0 [lmap other $scan_flops { list [distance $inst $other] $other }]] {
    set other [lindex $candidate 1]
    if {$other eq $inst || [clock_port $other] ne $clock} continue
    set next ""
    foreach iterm [[[$other findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
    }
    if {$next eq ""} continue
    set chosen $other
    break
  }
  if {$chosen eq ""} { error "patch: no scan chain on $clock for [$inst getName]" }
  set shift_net [[$chosen findITerm QN] getNet]
  $next disconnect
  $next connect [[$inst findITerm QN] getNet]
  connect_pin $inst SI $shift_net
  connect_pin $inst SE [[$chosen findITerm SE] getNet]
  puts "new register [$inst getName]: clock of [$peer getName], scan after [$chosen getName]"
}

global_connect
legalize_new_cells
destroy_changed_wires $snapshot
global_route -end_incremental -congestion_report_file $flow_dir/logs/4_1_patch_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_new_cells $released $flow_dir/4_1_patch.new
save_stage 4_1_patch
