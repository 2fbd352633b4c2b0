# One clock on the port, as in mission mode
create_clock -name clk -period 1111 [get_ports clk]
