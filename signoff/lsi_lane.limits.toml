kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.01, 0.025]

[[timing.clock]]
name = ["rx_fclk*", "tx_clk*", "tx_fclk*"]
modes = ["func"]
period_ns = 1.6667
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.025]

[[timing.clock]]
name = ["rx_fclk*", "tx_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "tx_fclk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]
optional = true
