set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)
set design $::env(DESIGN)
set_thread_count $::env(NUM_THREADS)
source $::env(FLOW_ROOT)/tools/route_hooks.tcl

# technology and cells, one corner a session
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# macros of the top: the SRAM and the hardened lane
if {$design eq "hirson_lsi"} {
  read_lef $platform/lef/fakeram7_2048x39.lef
  read_liberty $lib_dir/fakeram7_2048x39.lib
  read_lef $::env(LANE_LEF)
  read_liberty $::env(LANE_LIB)
}

# the platform bars the thin cells for routability; DFFHQx4 has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG* DHL* DLL*}

proc open_stage {name} {
  global flow_dir
  read_db $flow_dir/$name.odb
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb.tmp
  write_def $flow_dir/$name.def
  file rename -force $flow_dir/$name.odb.tmp $flow_dir/$name.odb
}
