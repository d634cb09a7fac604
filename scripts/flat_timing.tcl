# Flat timing of the routed top with every lane's routed netlist, at one corner
# a session. Writes the figures of the skew report to $OUT as tab-separated rows.
set corner $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(NUM_THREADS)

# cells, the SRAM and both netlists; the lane is linked from its netlist, not its view
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_2048x39.lib
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design hirson_lsi

# constraints as the routed tree sees them, and each level's extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
set lanes {0 1 2 3 4 5 6 7}
foreach lane $lanes {
  read_spef -path "g_lane\[$lane\].u_lane" $::env(LANE_SPEF)
}
report_parasitic_annotation

proc worst {values function} { tcl::mathfunc::$function {*}$values }
proc late {object} {
  worst [list [get_property $object arrival_max_rise] [get_property $object arrival_max_fall]] max
}
proc early {object} {
  worst [list [get_property $object arrival_min_rise] [get_property $object arrival_min_fall]] min
}

set out [open $::env(OUT).tmp w]
puts $out [join {figure corner lane value} \t]
proc figure {name lane value} {
  puts $::out [join [list $name $::corner $lane [format %.1f $value]] \t]
  puts [format "%-22s %s lane %-3s %8.1f" $name $::corner $lane $value]
}

# Rx capture: slack from the pins to the capture registers, and the spread of
# the 20 bits' path delays to those registers, input delays taken off
foreach lane $lanes {
  set late_delays {}
  set early_delays {}
  set setup {}
  set hold {}
  foreach port [get_ports "rx_data_${lane}\[*\]"] {
    set endpoints [get_fanout -from $port -endpoints_only -flat]
    if {[llength $endpoints] != 1} { error "[get_full_name $port] reaches [llength $endpoints] registers, not one" }
    lappend late_delays [expr {[late $endpoints] - 1266.6}]
    lappend early_delays [expr {[early $endpoints] - 400.0}]
    lappend setup [get_property $endpoints slack_max]
    lappend hold [get_property $endpoints slack_min]
  }
  if {[llength $setup] != 20} { error "lane $lane has [llength $setup] rx_data bits" }
  figure rx_setup_slack $lane [worst $setup min]
  figure rx_hold_slack $lane [worst $hold min]
  figure rx_spread $lane [expr {max([worst $late_delays max] - [worst $late_delays min], \
    [worst $early_delays max] - [worst $early_delays min])}]
}

# Tx pins: slack of tx_data against tx_fclk, and the latest and earliest
# switching of the 20 bits around the tx_fclk rising edge, the clock taken
# early for the latest bit and late for the earliest
foreach lane $lanes {
  set clock_port [get_ports tx_fclk_$lane]
  set clock_late [get_property $clock_port arrival_max_rise]
  set clock_early [get_property $clock_port arrival_min_rise]
  set latest {}
  set earliest {}
  set setup {}
  set hold {}
  foreach port [get_ports "tx_data_${lane}\[*\]"] {
    lappend latest [expr {[late $port] - $clock_early}]
    lappend earliest [expr {[early $port] - $clock_late}]
    lappend setup [get_property $port slack_max]
    lappend hold [get_property $port slack_min]
  }
  if {[llength $setup] != 20} { error "lane $lane has [llength $setup] tx_data bits" }
  figure tx_setup_slack $lane [worst $setup min]
  figure tx_hold_slack $lane [worst $hold min]
  figure tx_earliest $lane [worst $earliest min]
  figure tx_latest $lane [worst $latest max]
}

# core_clk at every register and SRAM clock pin of the block, lanes included,
# and at the lane boundary, where the top's trunk ends
set least ""
set most ""
set middles {}
set sinks 0
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} continue
  set least [expr {$least eq "" ? $early : min($least, $early)}]
  set most [expr {$most eq "" ? $late : max($most, $late)}]
  lappend middles [expr {($early + $late) / 2.0}]
  incr sinks
}
if {$sinks < 8 * 4000} { error "core_clk reaches only $sinks clock pins" }
figure core_clk_sinks all $sinks
figure core_clk_insertion_max all $most
figure core_clk_insertion_min all $least
figure core_clk_skew all [expr {[worst $middles max] - [worst $middles min]}]
foreach lane $lanes {
  set trunk ""
  foreach pin [get_pins -of_objects [get_nets "g_lane\[$lane\].u_lane/core_clk"]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set late [get_property $pin arrival_max_rise]
    set trunk [expr {$trunk eq "" ? $late : max($trunk, $late)}]
  }
  if {$trunk eq ""} { error "no core_clk arrival inside lane $lane" }
  figure core_clk_trunk $lane $trunk
}

close $out
file rename -force $::env(OUT).tmp $::env(OUT)
