include = "signoff/lsi_lane.limits.toml"
design = "designs/lsi_lane.json"

[files]
synth = "build/flow/lane/1_synth/lsi_lane.v"
def = "build/flow/lane/6_final.def"
gds = "build/flow/lane/6_final.gds"

# the bench builds the whole top, so the bank SRAM appears there
[[macro]]
name = "fakeram7_2048x39"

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

# lane port budgets, derived from the top's in the specification
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.4, 1.2666]
against = "pin"

[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [0.06, -0.06]
against = "pin"

[[timing.port]]
name = ["core_rst_n", "bank_*", "gen_*", "cfg_*", "link_*", "evt_*", "scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]"]
modes = ["func"]
input_ns = [0.5333, 0.5333]
output_ns = [0.5333, 0.5333]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.4889, 0.4889]

[[timing.port]]
name = ["scan_in[2]", "scan_in[3]", "scan_out[2]", "scan_out[3]"]
modes = ["func"]
input_ns = [1.0, 1.0]
output_ns = [1.0, 1.0]

[[timing.port]]
name = "tx_fclk"
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 5.0]
output_ns = [5.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
