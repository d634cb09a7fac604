source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/query.tcl
source $::env(FLOW_ROOT)/flow/common/scan.tcl
source $::env(FLOW_ROOT)/flow/common/pins.tcl
open_stage 2_2_power

swap_scan_flops
global_connect

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# a lane clock domain beside its pins: the registers of the clock, and for tx the
# clock gate and delay that make tx_fclk; its logic follows them by wire length
proc pin_region {name pins members} {
  global block dbu row_height core
  set left [$core xMax]
  set right [$core xMin]
  foreach pin $pins {
    set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
  }
  set left [expr {max([$core xMin], $left - 2 * $dbu)}]
  set right [expr {min([$core xMax], $right + 2 * $dbu)}]
  set area 0.0
  foreach inst $members { set area [expr {$area + [inst_area $inst]}] }
  # members at about 40% of the region leaves room for their logic
  set height [expr {$area / 0.4 / (($right - $left) / double($dbu)) * $dbu}]
  set rows [expr {max(4, int(ceil($height / $row_height)))}]
  set top [expr {[$core yMin] + $rows * $row_height}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left [$core yMin] $right $top
  foreach inst $members { $region addInst $inst }
  puts "region $name: [llength $members] cells, [expr {($right - $left) / double($dbu)}] x [expr {($top - [$core yMin]) / double($dbu)}] um"
}

set rx_members {}
set tx_members {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  switch [clock_port $inst] {
    rx_fclk { lappend rx_members $inst }
    tx_clk { lappend tx_members $inst }
  }
}
lappend tx_members {*}[clock_path_cells [$block findBTerm tx_fclk]]
pin_region rx_capture [concat rx_fclk [ports_like rx_data*]] $rx_members
pin_region tx_launch [concat tx_fclk [ports_like tx_data*]] [lsort -unique $tx_members]

save_stage 2_3_scan_swap
