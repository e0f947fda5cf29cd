include = "signoff/pgen_top.limits.toml"
design = "design.json"
# Eight lane abstracts, eighteen SRAMs and about 15,000 own cells
patience = 4

[vars]
lane = "build/lane/views"

[files]
synth = "build/top/synth/pgen_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pgen_top.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pgen_top.sdc"]

# Scan ports outside shift: the SI pins are still timed at the functional clocks, so the ports
# get a nominal budget against the mean arrival of the chain's clock. A lane's scan output has
# 0.490 ns of the period at its pin, which leaves 0.3 ns at the top's port after the wire.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "pgen_lane"
lef = "$lane/pgen_lane.lef"
gds = "build/lane/6_final.gds"
lib = { slow = "$lane/pgen_lane_slow.lib", typical = "$lane/pgen_lane_typical.lib", fast = "$lane/pgen_lane_fast.lib" }

# The APB slave takes a transfer on psel alone, in its setup or its access phase, and ends it
# with pready, so penable carries nothing that it needs.
[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the APB slave starts on psel in either phase and completes with pready"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
reason = "asserted asynchronously at the pins, released through the reset synchronizers of clk_core and pclk"

# The PHY receive resets pass the top untouched to each lane's rx_rst_n pin, behind which the
# lane's own reset synchronizers take them; the lane's sign-off checks that crossing.
[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
reason = "PHY receive reset, released by the lane's own reset synchronizers behind its rx_rst_n pin"

# APB handshake between pclk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.ack", "u_regs.irq"]
reason = "request, acknowledge and interrupt levels of the four-phase APB handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata", "u_regs.ack_rdata", "u_regs.ack_error"]
reason = "request payload, read data and error flag, held still while req or ack is high and taken only behind their synchronizer"

# Scan is stitched by the layout flow: chain 0 (clk_core) and chain 1 (pclk) of the top's own
# registers, and the lanes' chains through their own scan ports
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the layout flow after synthesis"

# The lane is a hardened block with its own bench, which draws and catches its own mutants.
# Here the lane is simulated as written, so that the top's mutants fall on the top's own logic
# and on the wrappers that both levels share.
[[mutants.keep]]
module = "pgen_lane"
reason = "lane partition, mutated and caught by the lane's own bench and sign-off run"

# Flip-chip bumps: each rail on a 50 um grid, the two rails staggered by 25 um. A bump feeds the
# M9 strap under its 16 um pad at four points (flow/top/bumps.py writes these from the placed DEF).
[power]
sources.VDD = [
  ["M9", 22.160, 19.000], ["M9", 22.160, 23.000], ["M9", 22.160, 27.000], ["M9", 22.160, 31.000],
  ["M9", 70.160, 19.000], ["M9", 70.160, 23.000], ["M9", 70.160, 27.000], ["M9", 70.160, 31.000],
  ["M9", 118.160, 19.000], ["M9", 118.160, 23.000], ["M9", 118.160, 27.000], ["M9", 118.160, 31.000],
  ["M9", 182.160, 19.000], ["M9", 182.160, 23.000], ["M9", 182.160, 27.000], ["M9", 182.160, 31.000],
  ["M9", 230.160, 19.000], ["M9", 230.160, 23.000], ["M9", 230.160, 27.000], ["M9", 230.160, 31.000],
  ["M9", 278.160, 19.000], ["M9", 278.160, 23.000], ["M9", 278.160, 27.000], ["M9", 278.160, 31.000],
  ["M9", 326.160, 19.000], ["M9", 326.160, 23.000], ["M9", 326.160, 27.000], ["M9", 326.160, 31.000],
  ["M9", 374.160, 19.000], ["M9", 374.160, 23.000], ["M9", 374.160, 27.000], ["M9", 374.160, 31.000],
  ["M9", 422.160, 19.000], ["M9", 422.160, 23.000], ["M9", 422.160, 27.000], ["M9", 422.160, 31.000],
  ["M9", 470.160, 19.000], ["M9", 470.160, 23.000], ["M9", 470.160, 27.000], ["M9", 470.160, 31.000],
  ["M9", 22.160, 69.000], ["M9", 22.160, 73.000], ["M9", 22.160, 77.000], ["M9", 22.160, 81.000],
  ["M9", 70.160, 69.000], ["M9", 70.160, 73.000], ["M9", 70.160, 77.000], ["M9", 70.160, 81.000],
  ["M9", 118.160, 69.000], ["M9", 118.160, 73.000], ["M9", 118.160, 77.000], ["M9", 118.160, 81.000],
  ["M9", 182.160, 69.000], ["M9", 182.160, 73.000], ["M9", 182.160, 77.000], ["M9", 182.160, 81.000],
  ["M9", 230.160, 69.000], ["M9", 230.160, 73.000], ["M9", 230.160, 77.000], ["M9", 230.160, 81.000],
  ["M9", 278.160, 69.000], ["M9", 278.160, 73.000], ["M9", 278.160, 77.000], ["M9", 278.160, 81.000],
  ["M9", 326.160, 69.000], ["M9", 326.160, 73.000], ["M9", 326.160, 77.000], ["M9", 326.160, 81.000],
  ["M9", 374.160, 69.000], ["M9", 374.160, 73.000], ["M9", 374.160, 77.000], ["M9", 374.160, 81.000],
  ["M9", 422.160, 69.000], ["M9", 422.160, 73.000], ["M9", 422.160, 77.000], ["M9", 422.160, 81.000],
  ["M9", 470.160, 69.000], ["M9", 470.160, 73.000], ["M9", 470.160, 77.000], ["M9", 470.160, 81.000],
  ["M9", 22.160, 119.000], ["M9", 22.160, 123.000], ["M9", 22.160, 127.000], ["M9", 22.160, 131.000],
  ["M9", 70.160, 119.000], ["M9", 70.160, 123.000], ["M9", 70.160, 127.000], ["M9", 70.160, 131.000],
  ["M9", 118.160, 119.000], ["M9", 118.160, 123.000], ["M9", 118.160, 127.000], ["M9", 118.160, 131.000],
  ["M9", 182.160, 119.000], ["M9", 182.160, 123.000], ["M9", 182.160, 127.000], ["M9", 182.160, 131.000],
  ["M9", 230.160, 119.000], ["M9", 230.160, 123.000], ["M9", 230.160, 127.000], ["M9", 230.160, 131.000],
  ["M9", 278.160, 119.000], ["M9", 278.160, 123.000], ["M9", 278.160, 127.000], ["M9", 278.160, 131.000],
  ["M9", 326.160, 119.000], ["M9", 326.160, 123.000], ["M9", 326.160, 127.000], ["M9", 326.160, 131.000],
  ["M9", 374.160, 119.000], ["M9", 374.160, 123.000], ["M9", 374.160, 127.000], ["M9", 374.160, 131.000],
  ["M9", 422.160, 119.000], ["M9", 422.160, 123.000], ["M9", 422.160, 127.000], ["M9", 422.160, 131.000],
  ["M9", 470.160, 119.000], ["M9", 470.160, 123.000], ["M9", 470.160, 127.000], ["M9", 470.160, 131.000],
  ["M9", 22.160, 169.000], ["M9", 22.160, 173.000], ["M9", 22.160, 177.000], ["M9", 22.160, 181.000],
  ["M9", 70.160, 169.000], ["M9", 70.160, 173.000], ["M9", 70.160, 177.000], ["M9", 70.160, 181.000],
  ["M9", 118.160, 169.000], ["M9", 118.160, 173.000], ["M9", 118.160, 177.000], ["M9", 118.160, 181.000],
  ["M9", 182.160, 169.000], ["M9", 182.160, 173.000], ["M9", 182.160, 177.000], ["M9", 182.160, 181.000],
  ["M9", 230.160, 169.000], ["M9", 230.160, 173.000], ["M9", 230.160, 177.000], ["M9", 230.160, 181.000],
  ["M9", 278.160, 169.000], ["M9", 278.160, 173.000], ["M9", 278.160, 177.000], ["M9", 278.160, 181.000],
  ["M9", 326.160, 169.000], ["M9", 326.160, 173.000], ["M9", 326.160, 177.000], ["M9", 326.160, 181.000],
  ["M9", 374.160, 169.000], ["M9", 374.160, 173.000], ["M9", 374.160, 177.000], ["M9", 374.160, 181.000],
  ["M9", 422.160, 169.000], ["M9", 422.160, 173.000], ["M9", 422.160, 177.000], ["M9", 422.160, 181.000],
  ["M9", 470.160, 169.000], ["M9", 470.160, 173.000], ["M9", 470.160, 177.000], ["M9", 470.160, 181.000],
  ["M9", 22.160, 219.000], ["M9", 22.160, 223.000], ["M9", 22.160, 227.000], ["M9", 22.160, 231.000],
  ["M9", 70.160, 219.000], ["M9", 70.160, 223.000], ["M9", 70.160, 227.000], ["M9", 70.160, 231.000],
  ["M9", 118.160, 219.000], ["M9", 118.160, 223.000], ["M9", 118.160, 227.000], ["M9", 118.160, 231.000],
  ["M9", 182.160, 219.000], ["M9", 182.160, 223.000], ["M9", 182.160, 227.000], ["M9", 182.160, 231.000],
  ["M9", 230.160, 219.000], ["M9", 230.160, 223.000], ["M9", 230.160, 227.000], ["M9", 230.160, 231.000],
  ["M9", 278.160, 219.000], ["M9", 278.160, 223.000], ["M9", 278.160, 227.000], ["M9", 278.160, 231.000],
  ["M9", 326.160, 219.000], ["M9", 326.160, 223.000], ["M9", 326.160, 227.000], ["M9", 326.160, 231.000],
  ["M9", 374.160, 219.000], ["M9", 374.160, 223.000], ["M9", 374.160, 227.000], ["M9", 374.160, 231.000],
  ["M9", 422.160, 219.000], ["M9", 422.160, 223.000], ["M9", 422.160, 227.000], ["M9", 422.160, 231.000],
  ["M9", 470.160, 219.000], ["M9", 470.160, 223.000], ["M9", 470.160, 227.000], ["M9", 470.160, 231.000],
  ["M9", 22.160, 269.000], ["M9", 22.160, 273.000], ["M9", 22.160, 277.000], ["M9", 22.160, 281.000],
  ["M9", 70.160, 269.000], ["M9", 70.160, 273.000], ["M9", 70.160, 277.000], ["M9", 70.160, 281.000],
  ["M9", 118.160, 269.000], ["M9", 118.160, 273.000], ["M9", 118.160, 277.000], ["M9", 118.160, 281.000],
  ["M9", 182.160, 269.000], ["M9", 182.160, 273.000], ["M9", 182.160, 277.000], ["M9", 182.160, 281.000],
  ["M9", 230.160, 269.000], ["M9", 230.160, 273.000], ["M9", 230.160, 277.000], ["M9", 230.160, 281.000],
  ["M9", 278.160, 269.000], ["M9", 278.160, 273.000], ["M9", 278.160, 277.000], ["M9", 278.160, 281.000],
  ["M9", 326.160, 269.000], ["M9", 326.160, 273.000], ["M9", 326.160, 277.000], ["M9", 326.160, 281.000],
  ["M9", 374.160, 269.000], ["M9", 374.160, 273.000], ["M9", 374.160, 277.000], ["M9", 374.160, 281.000],
  ["M9", 422.160, 269.000], ["M9", 422.160, 273.000], ["M9", 422.160, 277.000], ["M9", 422.160, 281.000],
  ["M9", 470.160, 269.000], ["M9", 470.160, 273.000], ["M9", 470.160, 277.000], ["M9", 470.160, 281.000]
]
sources.VSS = [
  ["M9", 46.160, 44.000], ["M9", 46.160, 48.000], ["M9", 46.160, 52.000], ["M9", 46.160, 56.000],
  ["M9", 94.160, 44.000], ["M9", 94.160, 48.000], ["M9", 94.160, 52.000], ["M9", 94.160, 56.000],
  ["M9", 142.160, 44.000], ["M9", 142.160, 48.000], ["M9", 142.160, 52.000], ["M9", 142.160, 56.000],
  ["M9", 206.160, 44.000], ["M9", 206.160, 48.000], ["M9", 206.160, 52.000], ["M9", 206.160, 56.000],
  ["M9", 254.160, 44.000], ["M9", 254.160, 48.000], ["M9", 254.160, 52.000], ["M9", 254.160, 56.000],
  ["M9", 302.160, 44.000], ["M9", 302.160, 48.000], ["M9", 302.160, 52.000], ["M9", 302.160, 56.000],
  ["M9", 350.160, 44.000], ["M9", 350.160, 48.000], ["M9", 350.160, 52.000], ["M9", 350.160, 56.000],
  ["M9", 398.160, 44.000], ["M9", 398.160, 48.000], ["M9", 398.160, 52.000], ["M9", 398.160, 56.000],
  ["M9", 446.160, 44.000], ["M9", 446.160, 48.000], ["M9", 446.160, 52.000], ["M9", 446.160, 56.000],
  ["M9", 494.160, 44.000], ["M9", 494.160, 48.000], ["M9", 494.160, 52.000], ["M9", 494.160, 56.000],
  ["M9", 46.160, 94.000], ["M9", 46.160, 98.000], ["M9", 46.160, 102.000], ["M9", 46.160, 106.000],
  ["M9", 94.160, 94.000], ["M9", 94.160, 98.000], ["M9", 94.160, 102.000], ["M9", 94.160, 106.000],
  ["M9", 142.160, 94.000], ["M9", 142.160, 98.000], ["M9", 142.160, 102.000], ["M9", 142.160, 106.000],
  ["M9", 206.160, 94.000], ["M9", 206.160, 98.000], ["M9", 206.160, 102.000], ["M9", 206.160, 106.000],
  ["M9", 254.160, 94.000], ["M9", 254.160, 98.000], ["M9", 254.160, 102.000], ["M9", 254.160, 106.000],
  ["M9", 302.160, 94.000], ["M9", 302.160, 98.000], ["M9", 302.160, 102.000], ["M9", 302.160, 106.000],
  ["M9", 350.160, 94.000], ["M9", 350.160, 98.000], ["M9", 350.160, 102.000], ["M9", 350.160, 106.000],
  ["M9", 398.160, 94.000], ["M9", 398.160, 98.000], ["M9", 398.160, 102.000], ["M9", 398.160, 106.000],
  ["M9", 446.160, 94.000], ["M9", 446.160, 98.000], ["M9", 446.160, 102.000], ["M9", 446.160, 106.000],
  ["M9", 494.160, 94.000], ["M9", 494.160, 98.000], ["M9", 494.160, 102.000], ["M9", 494.160, 106.000],
  ["M9", 46.160, 144.000], ["M9", 46.160, 148.000], ["M9", 46.160, 152.000], ["M9", 46.160, 156.000],
  ["M9", 94.160, 144.000], ["M9", 94.160, 148.000], ["M9", 94.160, 152.000], ["M9", 94.160, 156.000],
  ["M9", 142.160, 144.000], ["M9", 142.160, 148.000], ["M9", 142.160, 152.000], ["M9", 142.160, 156.000],
  ["M9", 206.160, 144.000], ["M9", 206.160, 148.000], ["M9", 206.160, 152.000], ["M9", 206.160, 156.000],
  ["M9", 254.160, 144.000], ["M9", 254.160, 148.000], ["M9", 254.160, 152.000], ["M9", 254.160, 156.000],
  ["M9", 302.160, 144.000], ["M9", 302.160, 148.000], ["M9", 302.160, 152.000], ["M9", 302.160, 156.000],
  ["M9", 350.160, 144.000], ["M9", 350.160, 148.000], ["M9", 350.160, 152.000], ["M9", 350.160, 156.000],
  ["M9", 398.160, 144.000], ["M9", 398.160, 148.000], ["M9", 398.160, 152.000], ["M9", 398.160, 156.000],
  ["M9", 446.160, 144.000], ["M9", 446.160, 148.000], ["M9", 446.160, 152.000], ["M9", 446.160, 156.000],
  ["M9", 494.160, 144.000], ["M9", 494.160, 148.000], ["M9", 494.160, 152.000], ["M9", 494.160, 156.000],
  ["M9", 46.160, 194.000], ["M9", 46.160, 198.000], ["M9", 46.160, 202.000], ["M9", 46.160, 206.000],
  ["M9", 94.160, 194.000], ["M9", 94.160, 198.000], ["M9", 94.160, 202.000], ["M9", 94.160, 206.000],
  ["M9", 142.160, 194.000], ["M9", 142.160, 198.000], ["M9", 142.160, 202.000], ["M9", 142.160, 206.000],
  ["M9", 206.160, 194.000], ["M9", 206.160, 198.000], ["M9", 206.160, 202.000], ["M9", 206.160, 206.000],
  ["M9", 254.160, 194.000], ["M9", 254.160, 198.000], ["M9", 254.160, 202.000], ["M9", 254.160, 206.000],
  ["M9", 302.160, 194.000], ["M9", 302.160, 198.000], ["M9", 302.160, 202.000], ["M9", 302.160, 206.000],
  ["M9", 350.160, 194.000], ["M9", 350.160, 198.000], ["M9", 350.160, 202.000], ["M9", 350.160, 206.000],
  ["M9", 398.160, 194.000], ["M9", 398.160, 198.000], ["M9", 398.160, 202.000], ["M9", 398.160, 206.000],
  ["M9", 446.160, 194.000], ["M9", 446.160, 198.000], ["M9", 446.160, 202.000], ["M9", 446.160, 206.000],
  ["M9", 494.160, 194.000], ["M9", 494.160, 198.000], ["M9", 494.160, 202.000], ["M9", 494.160, 206.000],
  ["M9", 46.160, 244.000], ["M9", 46.160, 248.000], ["M9", 46.160, 252.000], ["M9", 46.160, 256.000],
  ["M9", 94.160, 244.000], ["M9", 94.160, 248.000], ["M9", 94.160, 252.000], ["M9", 94.160, 256.000],
  ["M9", 142.160, 244.000], ["M9", 142.160, 248.000], ["M9", 142.160, 252.000], ["M9", 142.160, 256.000],
  ["M9", 206.160, 244.000], ["M9", 206.160, 248.000], ["M9", 206.160, 252.000], ["M9", 206.160, 256.000],
  ["M9", 254.160, 244.000], ["M9", 254.160, 248.000], ["M9", 254.160, 252.000], ["M9", 254.160, 256.000],
  ["M9", 302.160, 244.000], ["M9", 302.160, 248.000], ["M9", 302.160, 252.000], ["M9", 302.160, 256.000],
  ["M9", 350.160, 244.000], ["M9", 350.160, 248.000], ["M9", 350.160, 252.000], ["M9", 350.160, 256.000],
  ["M9", 398.160, 244.000], ["M9", 398.160, 248.000], ["M9", 398.160, 252.000], ["M9", 398.160, 256.000],
  ["M9", 446.160, 244.000], ["M9", 446.160, 248.000], ["M9", 446.160, 252.000], ["M9", 446.160, 256.000],
  ["M9", 494.160, 244.000], ["M9", 494.160, 248.000], ["M9", 494.160, 252.000], ["M9", 494.160, 256.000],
  ["M9", 46.160, 294.000], ["M9", 46.160, 298.000], ["M9", 46.160, 302.000], ["M9", 46.160, 306.000],
  ["M9", 94.160, 294.000], ["M9", 94.160, 298.000], ["M9", 94.160, 302.000], ["M9", 94.160, 306.000],
  ["M9", 142.160, 294.000], ["M9", 142.160, 298.000], ["M9", 142.160, 302.000], ["M9", 142.160, 306.000],
  ["M9", 206.160, 294.000], ["M9", 206.160, 298.000], ["M9", 206.160, 302.000], ["M9", 206.160, 306.000],
  ["M9", 254.160, 294.000], ["M9", 254.160, 298.000], ["M9", 254.160, 302.000], ["M9", 254.160, 306.000],
  ["M9", 302.160, 294.000], ["M9", 302.160, 298.000], ["M9", 302.160, 302.000], ["M9", 302.160, 306.000],
  ["M9", 350.160, 294.000], ["M9", 350.160, 298.000], ["M9", 350.160, 302.000], ["M9", 350.160, 306.000],
  ["M9", 398.160, 294.000], ["M9", 398.160, 298.000], ["M9", 398.160, 302.000], ["M9", 398.160, 306.000],
  ["M9", 446.160, 294.000], ["M9", 446.160, 298.000], ["M9", 446.160, 302.000], ["M9", 446.160, 306.000],
  ["M9", 494.160, 294.000], ["M9", 494.160, 298.000], ["M9", 494.160, 302.000], ["M9", 494.160, 306.000]
]

# The lane is hardened and has its own bench and coverage check at its level, which covers
# its 128b/130b and PRBS31 modes; the top bench plays the lanes in 8b/10b vector mode.
[[coverage.exclude]]
module = "pgen_lane"
reason = "a lane module, covered by the lane bench in the lane's own sign-off run"

[[coverage.exclude]]
module = "lane_regs"
reason = "a lane module, covered by the lane bench in the lane's own sign-off run"

[[coverage.exclude]]
module = "tx_sched"
reason = "a lane module, covered by the lane bench in the lane's own sign-off run"

[[coverage.exclude]]
module = "seq"
reason = "a lane module, covered by the lane bench in the lane's own sign-off run"

[[coverage.exclude]]
module = "enc_8b10b"
reason = "a lane module, covered by the lane bench in the lane's own sign-off run"

[[coverage.exclude]]
module = "tx_scrambler"
reason = "a lane module, covered by the lane bench in the lane's own sign-off run"

[[coverage.exclude]]
module = "tx_gearbox"
reason = "a lane module, covered by the lane bench in the lane's own sign-off run"

[[coverage.exclude]]
module = "tx_enc"
reason = "a lane module, covered by the lane bench in the lane's own sign-off run"

[[coverage.exclude]]
module = "tx_phy"
reason = "a lane module, covered by the lane bench in the lane's own sign-off run"

[[coverage.exclude]]
module = "rx_align"
reason = "a lane module, covered by the lane bench in the lane's own sign-off run"

[[coverage.exclude]]
module = "dec_8b10b"
reason = "a lane module, covered by the lane bench in the lane's own sign-off run"

[[coverage.exclude]]
module = "rx_sym"
reason = "a lane module, covered by the lane bench in the lane's own sign-off run"

[[coverage.exclude]]
module = "rx_repack"
reason = "a lane module, covered by the lane bench in the lane's own sign-off run"

[[coverage.exclude]]
module = "rx_block"
reason = "a lane module, covered by the lane bench in the lane's own sign-off run"

[[coverage.exclude]]
module = "rx_cut"
reason = "a lane module, covered by the lane bench in the lane's own sign-off run"

[[coverage.exclude]]
module = "rx_descrambler"
reason = "a lane module, covered by the lane bench in the lane's own sign-off run"

[[coverage.exclude]]
module = "rx_payload"
reason = "a lane module, covered by the lane bench in the lane's own sign-off run"

[[coverage.exclude]]
module = "rx_dec"
reason = "a lane module, covered by the lane bench in the lane's own sign-off run"

[[coverage.exclude]]
module = "eb"
reason = "a lane module, covered by the lane bench in the lane's own sign-off run"

[[coverage.exclude]]
module = "deskew"
reason = "a lane module, covered by the lane bench in the lane's own sign-off run"

[[coverage.exclude]]
module = "cmp"
reason = "a lane module, covered by the lane bench in the lane's own sign-off run"
