# The layout judged: the signed-off build, or a trial ECO on it (-D layout=trial)
include = ["signoff/pgen_lane.limits.toml", "signoff/pgen_lane.$layout.toml"]
design = "designs/pgen_lane.json"

[vars]
layout = "final"

[[mode]]
name = "func"
sdc = ["constraints/pgen_lane.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pgen_lane.sdc"]

# Port budgets of the partition, from the top's: PHY ports as the top has them, the north
# ports 65 ps tighter than the top's north edge (its port buffer and channel wire).
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.200, 0.612]
against = "pin"

[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [-0.040, 0.612]
against = "pin"

# The PHY's own loads hold in every mode
[[timing.port]]
name = ["rx_data*", "tx_data*", "rx_clk", "tx_fwd"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The top two bits of the program word are reserved and zero
[[allow]]
what = "unread_input"
names = ["prog_data[126]", "prog_data[127]"]
reason = "reserved bits of the program word, which the lane never reads"

# Scan comes in after synthesis: the layout swaps the flops and stitches one chain a clock
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the layout flow after synthesis"

# Crossings between rx_clk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_eb.wr_gray"]
reason = "write pointer of the elastic buffer, a cyclic Gray code that moves one step a cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_mode", "u_regs.cfg_rx_enable", "u_rx_dec.locked"]
reason = "quasi-static settings of CTRL into the receive side, and the receive lock back as status"

[[crossing]]
scheme = "qualified"
from = ["u_eb.g_entry[*].entry"]
to = ["u_eb.head", "u_eb.after_head"]
reason = "elastic buffer words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n", "u_eb.core_rst_copy_n"]
reason = "either side's reset clears both halves of the elastic buffer through reset synchronizers"

# Faults of the own checks at the lane
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py"
command = "make scan_flush"
says = "FAIL scan_flush pgen_lane"
needs = ["build/lane/6_final.v", "build/top/final.v"]
release = true

[[fault]]
name = "tx_enable_unreset"
patch = "tests/faults/tx_enable_unreset.patch"
command = "make four_state"
says = "FAIL four_state pgen_lane"
