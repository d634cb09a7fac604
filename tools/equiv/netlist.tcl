# laypnr -exit tools/equiv/netlist.tcl, with FLOW_ROOT, FLOW_DIR, DESIGN, STAGE and OUT in the environment
source $::env(FLOW_ROOT)/flow/common/stage.tcl
read_db $flow_dir/$::env(STAGE).odb

set out $::env(OUT)
write_verilog $out/$design.v

# the reference has no scan outputs, so the compared copy drops them too
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $out/${design}_noscan.v
