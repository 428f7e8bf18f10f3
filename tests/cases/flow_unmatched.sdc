# Constraint on a port that the slice does not have

set_input_delay -clock core_clk -max 555 [get_ports req_strobe]
