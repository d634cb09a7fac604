# one cell's VDD pin taken off the supply net, as if global_connect had missed it
source $::env(FLOW_ROOT)/flow/common/stage.tcl
read_db $flow_dir/3_3_detail_place.odb

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set pin [$inst findITerm VDD]
  if {$pin ne "NULL" && ![[$inst getMaster] isEndCap] && [$pin getNet] ne "NULL"} {
    $pin disconnect
    puts "disconnected [$inst getName]/VDD"
    break
  }
}

write_db $::env(OUT_DIR)/3_3_detail_place.odb
