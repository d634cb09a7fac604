# DFFHQN to SDFH: the scan twin has the same D, CLK and QN, plus SI and SE
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    if {$status ne "NONE"} {
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr count
  }
  puts "scan swap: $count flip-flops"
  return $count
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# a synchronizer's first stage must not end a chain
proc is_first_stage {inst} {
  string match {*sync_meta_reg*} [$inst getName]
}

# nor may a Tx launch register: the wire to the scan output would load its
# launch to the PHY pin (15 ps at SS on tx_data[19])
proc ends_no_chain {inst} {
  expr {[is_first_stage $inst] || [string match {*tx_data_reg*} [$inst getName]]}
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# removes the cells that drove a port before it joined a chain, once they drive nothing
proc remove_dead_drivers {net} {
  set driver [net_driver $net]
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
  if {$driver eq "NULL"} { odb::dbNet_destroy $net; return }
  set inst [$driver getInst]
  set inputs [lmap iterm [inst_inputs $inst] { $iterm getNet }]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs { remove_dead_drivers $input }
}

# flip-flops of one clock in a serpentine over columns, so that neighbours in a chain are neighbours in place
proc serpentine {insts column_width} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $column_width)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# chains: a list of {index clock_port}; chains of one clock share its flip-flops evenly
proc stitch_scan_chains {chains max_length} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set scan_enable [port_net scan_en]

  set by_clock {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    dict lappend by_clock [clock_port $inst] $inst
  }
  set planned [lsort -unique [lmap chain $chains { lindex $chain 1 }]]
  foreach clock [dict keys $by_clock] {
    if {$clock ni $planned} { error "scan: [llength [dict get $by_clock $clock]] flip-flops on $clock, which has no chain" }
  }

  foreach clock $planned {
    set indexes {}
    foreach chain $chains {
      if {[lindex $chain 1] eq $clock} { lappend indexes [lindex $chain 0] }
    }
    set flops [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {}}]
    set order [serpentine $flops [expr {4 * $dbu}]]
    set length [expr {int(ceil(double([llength $order]) / [llength $indexes]))}]
    if {$length > $max_length} { error "scan: chains on $clock would hold $length flip-flops, over $max_length" }
    foreach index $indexes {
      set chain [lrange $order 0 [expr {$length - 1}]]
      set order [lrange $order $length end]
      if {[llength $chain] && [ends_no_chain [lindex $chain end]]} {
        set keep [llength $chain]
        while {[incr keep -1] >= 0 && [ends_no_chain [lindex $chain $keep]]} {}
        if {$keep < 0} { error "scan: chain $index holds only registers that may not end it" }
        set chain [concat [lreplace $chain $keep $keep] [list [lindex $chain $keep]]]
      }
      set previous [port_net "scan_in\[$index\]"]
      foreach inst $chain {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_enable
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_net_${index}_[llength [$block getNets]]"]
          [$inst findITerm QN] connect $previous
        }
      }
      set out [$block findBTerm "scan_out\[$index\]"]
      set old [$out getNet]
      if {$old ne "NULL"} {
        $out disconnect
        remove_dead_drivers $old
      }
      $out connect $previous
      puts "scan chain $index: $clock, [llength $chain] flip-flops"
    }
  }
}
