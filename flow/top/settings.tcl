# floorplan
set channel 10.0
set channel_limit 12.0
set strip 35.0
set left_column 45.0
set pair_column 25.0
set pair_gap 8.0
set halo 2.0
set arm_min_height 200.0
set margin 1.08
set phy_layer M5
set left_ports {core_rst_n pclk presetn apb_* axis_*}
set strip_ports {scan_en test_mode scan_in* scan_out*}
set left_layer M4
set notch_pin_gap 0.08

# power grid
set power_pin_layer M7

# placement and routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
set setup_margin 20
# after routing, repair at SS only where the routed top misses this margin
set route_setup_margin 10

# scan
set scan_chains {{32 core_clk} {33 core_clk} {34 core_clk} {35 core_clk} {36 core_clk} {37 pclk}}
set scan_max_length 2000

# clock tree
# The slew aim at the register pins is below the tree's own, and leaves
# drive at most 24 pins, because the routed leaves in the bank columns came
# out 40% over the estimate; this keeps register clock pins under 60 ps at
# TT. The skew bound leaves room for the lanes' own trees within the
# block's 100 ps.
set clock_max_slew 60
set clock_max_sink_slew 43
set clock_leaf_size 24
set clock_max_skew 40
# LVT buffers only: left to pick, the tree builder took RVT buffers under a
# tighter skew bound, which put the trunk to the far lanes over its 300 ps
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_wire_layer M5
# After routing, no register may arrive more than this after the mean. The
# sign-off's extraction put the latest registers of the release 1.4 top
# 44.8 ps after the mean where the flow's read 38.1 ps, so 32 ps here stands
# for about 38 ps there, against the 44.4 ps (5% of the period) allowed.
set clock_port_spread 32

# timing repair
set port_buffer BUFx2_ASAP7_75t_R
# the SRAM inputs lost 10 ps of hold at FF from placement to routing
set hold_margin 20

# fill: plain fillers, since decap cells placed after routing can break spacing to wires
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set extraction_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
