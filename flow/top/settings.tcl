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

# power grid
set power_pin_layer M7

# placement and routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
set setup_margin 20

# scan
set scan_chains {{32 core_clk} {33 core_clk} {34 core_clk} {35 core_clk} {36 core_clk} {37 pclk}}
set scan_max_length 2000
