# an SRAM placed across the right edge of the lane's core, over its cells
source $::env(FLOW_ROOT)/flow/common/stage.tcl
read_db $flow_dir/3_3_detail_place.odb
read_lef $platform/lef/fakeram7_2048x39.lef

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set sram [odb::dbInst_create $block [[ord::get_db] findMaster fakeram7_2048x39] u_stray_sram]
$sram setLocation [expr {[$core xMax] - 10 * $dbu}] [$core yMin]
$sram setPlacementStatus FIRM

write_db $::env(OUT_DIR)/3_3_detail_place.odb
