# Featherfoil-PGEN lane partition: the specification's limits.
# Port budgets of the partition follow from the top's and stand in its own configuration.
kind = "block"
kit = "asap7"

# Twice the planned 26,000 cells.
cells = 52000

[limits]
# 3% a rail in all, of which the lane takes 0.5% and the top 2.5%.
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
# Gray pointer buses between rx_clk and clk_core: 470 ps datapath at most.
max_delay_ns = 0.470

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Recovered clock up to 300 ppm fast.
[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 0.9408
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "tx_fwd"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz on every domain.
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# 40-bit words a cycle at the TX pins and through the comparator.
[[goal]]
figure = "bench_lane_gbps"
min = 42.5

# Outline at 58% utilization of the routed cells with a 16-word elastic buffer (about 5,000 um2
# of cells, 8,600 um2 of core), 1:3, with the core's edge margins.
[[goal]]
figure = "die_area_um2"
max = 9200

# Power on the lane's workload at the typical corner, with the register banks that hold their
# value on most cycles (elastic buffer, deskew FIFO, expect queue, fail store, configuration)
# clock-gated: 18.05 mW without gating, about 58% of the 7,037 registers loaded by an enable.
[[goal]]
figure = "power_mw"
max = 15.0
