source constraints/lsi_lane.func.sdc

# cfg_address is not a port of the lane (cfg_addr is), so this delay matches nothing
set_input_delay -clock core_clk 533.3 [get_ports {cfg_address[*]}]
