# timing on extracted wires at one corner a session: SS and FF for setup and hold, TT for clock slew
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/clocks.tcl
source $::env(FLOW_ROOT)/flow/top/clock_report.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
open_stage 6_final

# the timer takes the extraction only through a SPEF
set_propagated_clock [all_clocks]
set spef $flow_dir/6_final_[string tolower $corner].spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef.tmp
file rename -force $spef.tmp $spef
read_spef $spef

report_core_clock core_clk
report_clock_trees {core_clk pclk}
report_clock_network_slew 60
report_timing_summary
report_checks -path_delay max -path_group core_clk -digits 1
report_checks -path_delay min -path_group core_clk -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
