# Clocks without port budgets

create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name bus_clk -period 1000 [get_ports bus_clk]
