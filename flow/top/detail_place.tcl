source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
open_stage 3_2_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# The lane clocks and PHY data run straight from the bottom pins into the lanes,
# which buffer them. They get no top cell, since none fits under a lane, and
# their clocks are timed propagated through the lanes' own trees.
set phy_nets [get_nets -of_objects [get_ports {rx_* tx_*}]]
set_dont_touch $phy_nets
set_propagated_clock [get_clocks {rx_fclk_* tx_clk_* tx_fclk_*}]

# port buffers, then slew, capacitance and fanout, which also builds the scan_en tree
buffer_ports -inputs -outputs
repair_design

# setup at the slow corner with a margin for the clock tree and routes to come;
# paths within reach are closed even while a far one stays missed
set_opt_config -close_reachable 1 -effort high
repair_timing -setup -setup_margin $setup_margin
detailed_placement
unset_dont_touch $phy_nets
global_connect
check_placement -verbose

# slow corner, ideal core_clk
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -path_group core_clk -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 3_3_detail_place
