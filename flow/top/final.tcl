set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
open_stage 5_3_fill

# the final database and DEF are written before extraction
save_stage 6_final
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $flow_dir/6_final.v.tmp
file rename -force $flow_dir/6_final.v.tmp $flow_dir/6_final.v
