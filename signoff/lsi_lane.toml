include = "signoff/lsi_lane.limits.toml"
design = "designs/lsi_lane.json"

[files]
synth = "build/flow/lane/1_synth/lsi_lane.v"
def = "build/flow/lane/6_final.def"
gds = "build/flow/lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsi_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsi_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flip-flops after the floorplan and stitched after global placement"
