source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
open_stage 3_2_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# port buffers, then slew, capacitance and fanout, which also builds the scan_en tree
buffer_ports -inputs -outputs
repair_design
detailed_placement
global_connect
check_placement -verbose

# slow corner, ideal clocks
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -path_group core_clk -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 3_3_detail_place
