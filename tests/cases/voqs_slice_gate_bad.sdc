# Slice clock alone, too fast and with a wide hold margin
create_clock -name clk -period 300 [get_ports clk]
set_clock_uncertainty -hold 80 [get_clocks clk]
set_propagated_clock [get_clocks clk]
