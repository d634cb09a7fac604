include = "signoff/lsi_lane.limits.toml"
design = "designs/lsi_lane.json"

# the lane as shipped: the routed lane with spare cells (make spare-lane),
# judged against the flow's own synthesis
[files]
synth = "build/flow/lane/1_synth/lsi_lane.v"
def = "build/spare/lane/6_final.def"
gds = "build/spare/lane/6_final.gds"

# fill does not count in placement, so the fill that the spares took needs
# no exception
[frozen]
start = "build/flow/lane/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# the stage's own targets, a little above what it gave (200 cells added, none
# removed, resized or moved, 51 nets rerouted)
[[goal]]
figure = "cells_added"
max = 220

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# the bench builds the whole top, so the bank SRAM appears there
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/fakeram7_2048x39.sv"]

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

# clock-domain crossings
# The synchronizers' own clears come from the lane's reset handshake (run_reg,
# the reset synchronizers' last stage) or from the registered core reset.
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_capture.write_gray_reg", "u_rx_fifo.read_gray_reg"]
gated_by = ["u_rx_reset.run_reg", "u_rx_reset.u_lane_reset_sync.reset_stage2_reg"]
reason = "Gray write and read pointers of the Rx FIFO, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.write_gray_reg", "u_tx_launch.read_gray_reg", "u_regs.ctrl_reg[0]"]
gated_by = ["u_tx_reset.run_reg", "u_tx_reset.u_lane_reset_sync.reset_stage2_reg"]
reason = "Gray write and read pointers of the launch FIFO, and the lane enable, which crosses with the write pointer and is static while the lane runs"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_reset.request_reg", "u_rx_reset.run_reg", "u_rx_reset.u_echo_sync.sync_out_reg", "u_rx_reset.u_lane_reset_sync.reset_stage2_reg",
        "u_tx_reset.request_reg", "u_tx_reset.run_reg", "u_tx_reset.u_echo_sync.sync_out_reg", "u_tx_reset.u_lane_reset_sync.reset_stage2_reg"]
gated_by = ["u_rx_reset.u_lane_reset_sync.reset_stage2_reg", "u_tx_reset.u_lane_reset_sync.reset_stage2_reg", "core_rst_n_reg"]
reason = "request, echo, lane-half reset and run levels of the FIFO reset handshake, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_launch.clock_toggle_reg", "u_tx_launch.marker_toggle_reg", "u_tx_launch.underrun_toggle_reg"]
gated_by = ["core_rst_n_reg", "u_regs.restart_reg"]
reason = "toggles of the Tx clock watch, the launch marker and the underrun count, one change per several tx_clk cycles; the marker's bit position stays in core_clk, queued at the launch FIFO's write side"

[[crossing]]
scheme = "qualified"
from = ["u_rx_capture.word_reg"]
to = ["u_rx_fifo.word_reg"]
reason = "Rx FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.word_reg"]
to = ["u_tx_launch.tx_data_reg", "u_tx_launch.marker_toggle_reg"]
reason = "launch FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "u_rx_reset.request_reg"]
to = ["u_rx_reset.u_lane_reset_sync.reset_meta_reg", "u_rx_reset.u_lane_reset_sync.reset_sync_reg", "u_rx_reset.u_pin_reset_sync.reset_meta_reg", "u_rx_reset.u_pin_reset_sync.reset_sync_reg"]
reason = "the Rx PHY reset and the core's request clear the lane half's and the core's reset synchronizers at once"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n", "u_tx_reset.request_reg"]
to = ["u_tx_reset.u_lane_reset_sync.reset_meta_reg", "u_tx_reset.u_lane_reset_sync.reset_sync_reg", "u_tx_reset.u_pin_reset_sync.reset_meta_reg", "u_tx_reset.u_pin_reset_sync.reset_sync_reg"]
reason = "the Tx PHY reset and the core's request clear the lane half's and the core's reset synchronizers at once"
