# floorplan
set utilization [expr {[info exists ::env(CORE_UTILIZATION)] ? $::env(CORE_UTILIZATION) : 0.58}]
set aspect [expr {75.0 / 80.0}]
# routed cell area, taps included, over the scan netlist's: port buffers, the
# scan_en tree, clock trees and repairs, as measured on the routed lane
set routed_growth 1.094
set margin 1.08
set pin_layer M5
set phy_ports {rx_fclk rx_rst_n rx_data* tx_clk tx_rst_n tx_data* tx_fclk}
set phy_pitch 0.432

# power grid
set power_pin_layer M6

# placement and routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6

# scan
set scan_chains {{0 core_clk} {1 core_clk} {2 rx_fclk} {3 tx_clk}}
# the lane has four chain ports, so its two core_clk chains share about
# 4,100 flip-flops; the 2,000 limit binds the top's own chains
set scan_max_length 2200

# clock tree
# slew aim at SS, so that register clock pins stay under 60 ps at TT
set clock_max_slew 60
set clock_max_skew 20
set clock_wire_layer M5

# timing repair
set setup_margin 10
set hold_margin 10

# fill: plain fillers, since decap cells placed after routing can break spacing to wires
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set extraction_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# forwarded clock: the fixed delay after the tx_fclk gate, sized on the routed lane
# so that tx_data leads tx_fclk at the pins
set tx_fclk_delay_cell HB1xp67_ASAP7_75t_R

# PHY pins: the buffer of every data, reset and forwarded clock pin, and the root
# buffer of each lane clock, all in the rows at their pins
set phy_port_buffer BUFx2_ASAP7_75t_R
set phy_buffer_ports {rx_rst_n rx_data* tx_rst_n tx_data* tx_fclk}
set phy_clock_ports {rx_fclk tx_clk}
set clock_root_buffer BUFx16f_ASAP7_75t_L
