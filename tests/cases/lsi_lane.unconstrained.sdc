source constraints/lsi_lane.func.sdc

# evt_error loses its output delay and becomes an unconstrained endpoint
unset_output_delay -clock core_clk [get_ports evt_error]
