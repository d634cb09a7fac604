# a VDD strap on M4, where the grid has no vias, so it joins nothing
source $::env(FLOW_ROOT)/flow/common/stage.tcl
read_db $flow_dir/3_3_detail_place.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set x [expr {[$core xMin] + 10 * $dbu}]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M4] $x [$core yMin] [expr {$x + $dbu / 10}] [$core yMax] STRIPE

write_db $::env(OUT_DIR)/3_3_detail_place.odb
