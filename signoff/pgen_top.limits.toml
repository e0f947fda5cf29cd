# Featherfoil-PGEN top: the specification's limits.
kind = "block"
kit = "asap7"

# Twice the planned 15,000 cells of the top's own logic.
cells = 30000

[limits]
# 3% a rail in all, of which the lane takes 0.5% and the top 2.5%.
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# Gray pointer buses between rx_clk and clk_core: 470 ps datapath at most.
max_delay_ns = 0.470

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Recovered clocks up to 300 ppm fast.
[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 0.9408
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "tx_fwd*"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz on every domain.
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PHY, south edge: the hard macro's sampling and launch take this share.
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.200, 0.612]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [-0.040, 0.612]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["rx_clk*", "tx_fwd*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Pattern fill, north edge.
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# Fail stream and global start, west edge.
[[timing.port]]
name = ["fail_*", "global_start"]
modes = ["func"]
input_ns = [0.0, 0.395]
output_ns = [0.0, 0.395]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 3.0

# 40-bit words a cycle on every lane at the TX pins and through the comparator.
[[goal]]
figure = "bench_lane_gbps"
min = 42.5

# Program-buffer read to PHY pin, in clk_core cycles, and its spread over the eight lanes.
[[goal]]
figure = "bench_tx_latency_cycles"
max = 9

[[goal]]
figure = "bench_tx_latency_spread_cycles"
max = 0

# Outline: the lane row under the program-buffer row, with the fail logs and the fill
# staging beside the buffers and no band above them (about 492 x 274 um).
[[goal]]
figure = "die_area_um2"
max = 135000

# Power of the engine on the top's workload: eight lanes at their goal, the memories as above
# and the top's own cells, with its held registers clock-gated (309.5 mW without gating).
[[goal]]
figure = "power_mw"
max = 285.0
