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

# The chip feeds the block's M7 straps from its own straps above, taken as
# one point on every fifth strap of each net every 54 um along it.
[power]
sources.VDD = [["M7", 3.720, 27.0], ["M7", 3.720, 81.0], ["M7", 3.720, 135.0], ["M7", 3.720, 189.0], ["M7", 3.720, 243.0], ["M7", 3.720, 297.0], ["M7", 57.720, 27.0], ["M7", 57.720, 81.0], ["M7", 57.720, 135.0], ["M7", 57.720, 189.0], ["M7", 57.720, 243.0], ["M7", 57.720, 297.0], ["M7", 111.720, 27.0], ["M7", 111.720, 81.0], ["M7", 111.720, 135.0], ["M7", 111.720, 189.0], ["M7", 111.720, 243.0], ["M7", 111.720, 297.0], ["M7", 165.720, 27.0], ["M7", 165.720, 81.0], ["M7", 165.720, 135.0], ["M7", 165.720, 189.0], ["M7", 165.720, 243.0], ["M7", 165.720, 297.0], ["M7", 219.720, 27.0], ["M7", 219.720, 81.0], ["M7", 219.720, 135.0], ["M7", 219.720, 189.0], ["M7", 219.720, 243.0], ["M7", 219.720, 297.0], ["M7", 273.720, 27.0], ["M7", 273.720, 81.0], ["M7", 273.720, 135.0], ["M7", 273.720, 189.0], ["M7", 273.720, 243.0], ["M7", 273.720, 297.0], ["M7", 327.720, 27.0], ["M7", 327.720, 81.0], ["M7", 327.720, 135.0], ["M7", 327.720, 189.0], ["M7", 327.720, 243.0], ["M7", 327.720, 297.0], ["M7", 381.720, 27.0], ["M7", 381.720, 81.0], ["M7", 435.720, 27.0], ["M7", 435.720, 81.0], ["M7", 489.720, 27.0], ["M7", 489.720, 81.0], ["M7", 543.720, 27.0], ["M7", 543.720, 81.0], ["M7", 597.720, 27.0], ["M7", 597.720, 81.0], ["M7", 651.720, 27.0], ["M7", 651.720, 81.0]]
sources.VSS = [["M7", 3.080, 27.0], ["M7", 3.080, 81.0], ["M7", 3.080, 135.0], ["M7", 3.080, 189.0], ["M7", 3.080, 243.0], ["M7", 3.080, 297.0], ["M7", 57.080, 27.0], ["M7", 57.080, 81.0], ["M7", 57.080, 135.0], ["M7", 57.080, 189.0], ["M7", 57.080, 243.0], ["M7", 57.080, 297.0], ["M7", 111.080, 27.0], ["M7", 111.080, 81.0], ["M7", 111.080, 135.0], ["M7", 111.080, 189.0], ["M7", 111.080, 243.0], ["M7", 111.080, 297.0], ["M7", 165.080, 27.0], ["M7", 165.080, 81.0], ["M7", 165.080, 135.0], ["M7", 165.080, 189.0], ["M7", 165.080, 243.0], ["M7", 165.080, 297.0], ["M7", 219.080, 27.0], ["M7", 219.080, 81.0], ["M7", 219.080, 135.0], ["M7", 219.080, 189.0], ["M7", 219.080, 243.0], ["M7", 219.080, 297.0], ["M7", 273.080, 27.0], ["M7", 273.080, 81.0], ["M7", 273.080, 135.0], ["M7", 273.080, 189.0], ["M7", 273.080, 243.0], ["M7", 273.080, 297.0], ["M7", 327.080, 27.0], ["M7", 327.080, 81.0], ["M7", 327.080, 135.0], ["M7", 327.080, 189.0], ["M7", 327.080, 243.0], ["M7", 327.080, 297.0], ["M7", 381.080, 27.0], ["M7", 381.080, 81.0], ["M7", 435.080, 27.0], ["M7", 435.080, 81.0], ["M7", 489.080, 27.0], ["M7", 489.080, 81.0], ["M7", 543.080, 27.0], ["M7", 543.080, 81.0], ["M7", 597.080, 27.0], ["M7", 597.080, 81.0], ["M7", 651.080, 27.0], ["M7", 651.080, 81.0]]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flip-flops after the floorplan and stitched after global placement"

# scan ports: a tenth of the period each way in func, because the route from
# the left edge to the far lanes takes most of it; half the period in shift
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.08889, 0.08889]

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[4]", "scan_in[5]", "scan_in[8]", "scan_in[9]", "scan_in[12]", "scan_in[13]", "scan_in[16]", "scan_in[17]", "scan_in[20]", "scan_in[21]", "scan_in[24]", "scan_in[25]", "scan_in[28]", "scan_in[29]", "scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_in[36]", "scan_out[0]", "scan_out[1]", "scan_out[4]", "scan_out[5]", "scan_out[8]", "scan_out[9]", "scan_out[12]", "scan_out[13]", "scan_out[16]", "scan_out[17]", "scan_out[20]", "scan_out[21]", "scan_out[24]", "scan_out[25]", "scan_out[28]", "scan_out[29]", "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]", "scan_out[36]"]
modes = ["func"]
input_ns = [0.08889, 0.08889]
output_ns = [0.08889, 0.08889]

[[timing.port]]
name = ["scan_in[2]", "scan_in[3]", "scan_in[6]", "scan_in[7]", "scan_in[10]", "scan_in[11]", "scan_in[14]", "scan_in[15]", "scan_in[18]", "scan_in[19]", "scan_in[22]", "scan_in[23]", "scan_in[26]", "scan_in[27]", "scan_in[30]", "scan_in[31]", "scan_out[2]", "scan_out[3]", "scan_out[6]", "scan_out[7]", "scan_out[10]", "scan_out[11]", "scan_out[14]", "scan_out[15]", "scan_out[18]", "scan_out[19]", "scan_out[22]", "scan_out[23]", "scan_out[26]", "scan_out[27]", "scan_out[30]", "scan_out[31]"]
modes = ["func"]
input_ns = [0.16667, 0.16667]
output_ns = [0.16667, 0.16667]

[[timing.port]]
name = ["scan_in[37]", "scan_out[37]"]
modes = ["func"]
input_ns = [5.0, 5.0]
output_ns = [5.0, 5.0]

# the registered ready of the AXI4-Stream input
[[timing.port]]
name = "axis_tready"
modes = ["func"]
output_ns = [0.4, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 5.0]
output_ns = [5.0, 5.0]

# structure
[[allow]]
what = "unread_input"
names = ["apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "APB protection attributes are accepted and ignored: every register answers every access type"

# clock-domain crossings of the top's own logic; those inside a lane are
# judged at the lane's own sign-off
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "request and acknowledge of the four-phase APB bridge, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_addr", "u_apb.request_wdata", "u_apb.request_strobe_ok"]
to = ["u_apb.bus_write", "u_apb.bus_addr", "u_apb.bus_wdata", "u_apb.bus_strobe_ok"]
reason = "APB request fields, held while the request is high and taken in core_clk once the synchronized request shows it"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_rdata", "u_apb.response_error"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "core response, held while the acknowledge is high and taken in pclk once the synchronized acknowledge shows it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.reset_meta_reg", "u_reset.u_core_sync.reset_sync_reg"]
reason = "the core reset asserts at any time and is released through reset_ctrl's synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb_sync.reset_meta_reg", "u_reset.u_apb_sync.reset_sync_reg"]
reason = "the APB reset asserts at any time and is released through reset_ctrl's synchronizer"

[[crossing]]
scheme = "other"
from = ["rx_rst_n_*", "tx_rst_n_*"]
to = ["g_lane[*].u_lane.rx_rst_n", "g_lane[*].u_lane.tx_rst_n"]
reason = "each lane's PHY resets go straight to the lane, whose reset bridge synchronizes them; the lane's own sign-off checks that structure"
