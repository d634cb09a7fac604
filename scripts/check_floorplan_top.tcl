# the L outline and its notch
set polygon [$block getDieAreaPolygon]
set points [$polygon getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [microns [$point getX]] [microns [$point getY]]
}
if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} { set outline [lrange $outline 0 end-2] }
set xs [lsort -real -unique [lmap {x y} $outline { set x }]]
set ys [lsort -real -unique [lmap {x y} $outline { set y }]]
if {[llength $outline] != 12 || [llength $xs] != 3 || [llength $ys] != 3} { fault "outline is not an L: $outline" }
lassign $xs left arm_width width
lassign $ys bottom bar_height height
if {[lsearch -exact -real [lmap {x y} $outline { expr {$x == $width && $y == $height} }] 1] >= 0} {
  fault "the notch is not at the upper right"
}
puts "top: [format %.3f $width] x [format %.3f $height] um ([format %.0f [expr {$width * $height}]] um2), arm [format %.3f $arm_width] wide, bar [format %.3f $bar_height] tall"

# nothing in the notch: no row, no cell
set notch_x [expr {$arm_width * $dbu}]
set notch_y [expr {$bar_height * $dbu}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} { fault "row [$row getName] reaches into the notch"; break }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} { fault "[$inst getName] lies in the notch" }
}

# lanes abut the bottom edge in lane order, R0, with narrow channels
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lsi_lane"} continue
  set port [lindex [[[$inst findITerm rx_fclk] getNet] getBTerms] 0]
  lappend lanes [list [microns [lindex [$inst getLocation] 0]] [$port getName] $inst]
}
if {[llength $lanes] != 8} { fault "found [llength $lanes] lanes, not 8" }
set previous ""
set index 0
set channels {}
foreach lane [lsort -real -index 0 $lanes] {
  lassign $lane x port inst
  if {$port ne "rx_fclk_$index"} { fault "lane at x $x takes $port, not rx_fclk_$index" }
  if {[$inst getOrient] ne "R0"} { fault "[$inst getName] is [$inst getOrient], not R0" }
  if {[[$inst getBBox] yMin] != 0} { fault "[$inst getName] does not abut the bottom edge" }
  if {$previous ne ""} {
    set gap [microns [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
    if {$gap > $channel_limit || $gap < 0} { fault "channel of [format %.2f $gap] um before [$inst getName]" }
    lappend channels [format %.3f $gap]
  }
  set previous $inst
  incr index
}
puts "channels between lanes: [lsort -unique -real $channels] um"

# banks: upright pairs along the bottom of the arm, the left one mirrored, pin edges facing a shared column
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} { lappend banks [list [microns [[$inst getBBox] xMin]] $inst] }
}
if {[llength $banks] != 8} { fault "found [llength $banks] banks, not 8" }
set order [lmap bank [lsort -real -index 0 $banks] { lindex $bank 1 }]
foreach {left right} $order {
  if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
    fault "pair [$left getName] [$right getName] is [$left getOrient] [$right getOrient], not MY R0"
  }
  set column [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  if {![near $column $pair_column 1.0]} { fault "column between [$left getName] and [$right getName] is [format %.2f $column] um" }
}
foreach inst $order {
  set y [microns [[$inst getBBox] yMin]]
  if {![near $y [expr {$bar_height + $halo}] 1.0] || [microns [[$inst getBBox] xMax]] > $arm_width} {
    fault "[$inst getName] does not stand at the bottom of the arm"
  }
}

# pins: PHY on the bottom edge, APB, AXI4-Stream, resets and scan on the left,
# core_clk at the inner corner, event strobes on the notch edges
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  lassign [pin_box $name] x0 y0 x1 y1 layer
  set edge other
  if {$y0 <= 0.001} { set edge bottom }
  if {$x0 <= 0.001} { set edge left }
  if {[near $x1 $arm_width 0.2] && $y0 >= $bar_height - 0.2} { set edge notch }
  if {[near $y1 $bar_height 0.2] && $x0 >= $arm_width - 0.2} { set edge notch }
  set wanted other
  if {[regexp {^(rx|tx)_} $name]} { set wanted bottom }
  foreach pattern [concat $left_ports $strip_ports] { if {[string match $pattern $name]} { set wanted left } }
  if {[regexp {^(core_clk|evt_strobe)} $name]} { set wanted notch }
  if {$edge ne $wanted} { fault "pin $name is on the $edge edge, not the $wanted" }
}

# each PHY port lies on its lane's pin, on the same layer, so that the PHY net
# needs no top wire
set phy_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(rx|tx)_} $name]} continue
  lassign [pin_box $name] x0 y0 x1 y1 layer
  set lane_pins [lmap iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "lsi_lane"} continue
    set iterm
  }]
  if {[llength $lane_pins] != 1} { fault "port $name meets [llength $lane_pins] lane pins, not one"; continue }
  set iterm [lindex $lane_pins 0]
  set box [$iterm getBBox]
  set lane_layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  if {$layer ne $lane_layer || $x0 < [microns [$box xMin]] || $x1 > [microns [$box xMax]] ||
      $y0 < [microns [$box yMin]] || $y1 > [microns [$box yMax]]} {
    fault "port $name on $layer at [format %.3f $x0] um does not lie on its lane pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $lane_layer"
  }
  incr phy_ports
}
puts "PHY ports on their lane pins: $phy_ports"
lassign [pin_box core_clk] x0 y0 x1 y1
if {![near $x1 $arm_width 0.2] || $y0 > $bar_height + 5} { fault "core_clk is not at the notch's inner corner" }
