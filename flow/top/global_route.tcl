set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/clocks.tcl
source $::env(FLOW_ROOT)/flow/top/clock_report.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
open_stage 4_2_hold_fast

# the lanes' abstracts block M1 to M6 over each lane, so the top crosses them on M7
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
global_route -congestion_report_file $flow_dir/logs/congestion.rpt -verbose

# slow corner on the routes: limits, setup and hold, then the touched nets again
estimate_parasitics -global_routing
report_timing_summary
set phy_nets [get_nets -of_objects [get_ports {rx_* tx_*}]]
set_dont_touch $phy_nets
set_opt_config -keep_logic 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/logs/congestion_repaired.rpt
unset_dont_touch $phy_nets
check_placement -verbose

# the kit has no antenna rules, so this finds nothing to repair
check_antennas

estimate_parasitics -global_routing
report_core_clock core_clk
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 5_1_global_route
