include = "signoff/hirson_lsi.limits.toml"
design = "designs/hirson_lsi.json"

[files]
synth = "build/flow/top/1_synth/hirson_lsi.v"
def = "build/flow/top/6_final.def"
gds = "build/flow/top/6_final.gds"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "lsi_lane"
lef = "build/flow/lane/lsi_lane.lef"
gds = "build/flow/lane/6_final.gds"
lib = { slow = "build/flow/lane/lsi_lane_ss.lib", typical = "build/flow/lane/lsi_lane_tt.lib", fast = "build/flow/lane/lsi_lane_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/hirson_lsi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hirson_lsi.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flip-flops after the floorplan and stitched after global placement"
