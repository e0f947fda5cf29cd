# Lane register block proof: one clock (ps)
create_clock -name clk_core -period 941 [get_ports clk_core]
