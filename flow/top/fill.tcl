source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
open_stage 5_2_skew

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 5_3_fill
