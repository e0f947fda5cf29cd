# Register file proof: one clock (ps)
create_clock -name clk -period 941 [get_ports clk]
