source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/query.tcl
source $::env(FLOW_ROOT)/flow/common/pins.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {$step * ceil($value / $step - 1e-9)} }

# outline: the bottom bar holds the eight lanes under a strip of top logic, the
# upper-left arm the banks and the rest of the top, the notch is the chip's
set lane_master [$db findMaster lsi_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set bar_width [snap [expr {8 * $lane_width + 7 * $channel + 2 * $margin}] 0.216]
set bar_height [snap [expr {$lane_height + $strip}] 0.54]

# banks: four facing pairs, each around a column for its two bank controllers
set sram_master [$db findMaster fakeram7_2048x39]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set pair_width [expr {2 * $sram_width + $pair_column}]
set arm_width [snap [expr {$left_column + 4 * $pair_width + 4 * $pair_gap}] 0.216]
set arm_height [snap [expr {max($arm_min_height, $sram_height + 2 * $halo + 30)}] 0.54]
set height [expr {$bar_height + $arm_height}]
puts "top: bar [format %.2f $bar_width] x [format %.2f $bar_height] um, arm [format %.2f $arm_width] x [format %.2f $arm_height] um"

set outline [list 0 0 $bar_width 0 $bar_width $bar_height $arm_width $bar_height $arm_width $height 0 $height]
# the core keeps a margin from the outline, so that no rail or strap ends on it;
# only the lanes reach the bottom edge
set core [list $margin $margin [expr {$bar_width - $margin}] $margin \
  [expr {$bar_width - $margin}] [expr {$bar_height - $margin}] \
  [expr {$arm_width - $margin}] [expr {$bar_height - $margin}] \
  [expr {$arm_width - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $core
source $platform/openRoad/make_tracks.tcl

# lanes abut the bottom edge in lane order; a lane's index is that of the rx_fclk port it takes
set lanes {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} continue
  set port [lindex [[[$inst findITerm rx_fclk] getNet] getBTerms] 0]
  if {![regexp {^rx_fclk_([0-7])$} [$port getName] -> index]} { error "lane [$inst getName] takes no rx_fclk port" }
  dict set lanes $index $inst
}
if {[dict size $lanes] != 8} { error "found [dict size $lanes] lanes, not 8" }
# Each lane stands on the pitch of its pin layer: its pins lie on its own
# tracks, and the router reaches no pin that is off the top's tracks.
set pin_pitch [microns [[[ord::get_db_tech] findLayer $phy_layer] getPitchX]]
foreach index [lsort -integer [dict keys $lanes]] {
  set lane [dict get $lanes $index]
  $lane setOrient R0
  $lane setLocation [expr {round([snap [expr {$margin + $index * ($lane_width + $channel)}] $pin_pitch] * $dbu)}] 0
  $lane setPlacementStatus FIRM
}

# banks from left to right along the bottom of the arm; the left one of each
# pair is mirrored so that both pin edges face the pair's column
set banks {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} continue
  if {![regexp {(\d+)} [$inst getName] -> index]} { error "bank [$inst getName] has no index" }
  dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} { error "banks found: [dict keys $banks]" }
set bank_y [expr {$bar_height + $halo}]
foreach pair {0 1 2 3} {
  set x [expr {$left_column + $pair * ($pair_width + $pair_gap)}]
  place_macro -macro_name [[dict get $banks [expr {2 * $pair}]] getName] -location [list $x $bank_y] -orientation MY
  place_macro -macro_name [[dict get $banks [expr {2 * $pair + 1}]] getName] \
    -location [list [expr {$x + $sram_width + $pair_column}] $bank_y] -orientation R0
}

# PHY pins on the lane pins that they feed: a PHY net has no top wire, and its
# wire from the edge to the lane's pin buffer is the lane's own
foreach index [dict keys $lanes] {
  set lane [dict get $lanes $index]
  set lane_x [microns [lindex [$lane getLocation] 0]]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    set box [lindex [[$iterm getMTerm] getMPins] 0]
    set box [lindex [$box getGeometry] 0]
    if {[$box yMin] > 0} continue
    foreach bterm [$net getBTerms] {
      set x [expr {$lane_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      place_pin -pin_name [$bterm getName] -layer $phy_layer -location [list $x 0] -force_to_die_boundary
    }
  }
}

# APB, AXI4-Stream and resets on the arm's left edge
set left_pins [ports_like {*}$left_ports]
place_line $left_pins 0 [expr {$bar_height + 2}] 0 [expr {$height - 2}] $left_layer 1

# Scan ports stand on the left edge beside the strip, where scan_en and the
# lane chains set off along the strip to the far lanes.
set strip_pins [ports_like {*}$strip_ports]
place_line $strip_pins 0 [expr {$lane_height + 1}] 0 [expr {$bar_height - 1}] $left_layer 1

# core_clk on the notch's left edge at the inner corner, near the middle of the sinks
place_pin -pin_name core_clk -layer M6 -location [list $arm_width [expr {$bar_height + 1}]]

# event strobes on the notch edges: super-block starts on its bottom, errors on its left
set starts [lrange [ports_like evt_strobe*] 0 7]
set errors [lrange [ports_like evt_strobe*] 8 15]
place_line $starts [expr {$arm_width + 10}] $bar_height [expr {$arm_width + 50}] $bar_height M5
place_line $errors $arm_width [expr {$bar_height + 10}] $arm_width [expr {$bar_height + 50}] M4

# The router takes the notch for an obstruction, so each pin on its edges
# stands on a track and a spacing inside the arm or the bar.
proc nearest_track {layer axis value} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set best ""
  foreach track [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    if {$best eq "" || abs($track - $value) < abs($best - $value)} { set best $track }
  }
  return $best
}
set notch_x [expr {round($arm_width * $dbu)}]
set notch_y [expr {round($bar_height * $dbu)}]
set gap [expr {round($notch_pin_gap * $dbu)}]
foreach name [concat core_clk $starts $errors] {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [$pin getBBox]
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y <= $notch_y} {
    set x [nearest_track $layer x $x]
    set y [expr {$notch_y - [$box dy] / 2 - $gap}]
  } else {
    set x [expr {$notch_x - [$box dx] / 2 - $gap}]
    set y [nearest_track $layer y $y]
  }
  place_pin -pin_name $name -layer $layer -location [list [microns $x] [microns $y]]
}

# well taps and end caps, clear of the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

save_stage 2_1_floorplan
