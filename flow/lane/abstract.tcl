# the view leaves out the input driver, which would count into every arc
set ::timing_view 1
source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/lane/settings.tcl
open_stage 3_3_detail_place

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $flow_dir/lsi_lane.lef
}

# one corner a session, so that each view keeps its own clock-to-output
set view lsi_lane_[string tolower $corner]
write_timing_model -cell_name lsi_lane -library_name $view $flow_dir/$view.lib.tmp
file rename -force $flow_dir/$view.lib.tmp $flow_dir/$view.lib
