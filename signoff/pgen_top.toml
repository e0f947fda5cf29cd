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

# Flip-chip bumps: each rail on a 50 um grid, the two rails staggered by 25 um. A bump feeds each
# of its rail's M9 straps under its 16 um pad at four points (flow/top/bumps.py writes these from
# the routed DEF).
[power]
sources.VDD = [
  ["M9", 27.660, 19.000], ["M9", 27.660, 23.000], ["M9", 27.660, 27.000], ["M9", 27.660, 31.000], ["M9", 21.660, 19.000], ["M9", 21.660, 23.000], ["M9", 21.660, 27.000], ["M9", 21.660, 31.000],
  ["M9", 81.660, 19.000], ["M9", 81.660, 23.000], ["M9", 81.660, 27.000], ["M9", 81.660, 31.000], ["M9", 75.660, 19.000], ["M9", 75.660, 23.000], ["M9", 75.660, 27.000], ["M9", 75.660, 31.000], ["M9", 69.660, 19.000], ["M9", 69.660, 23.000], ["M9", 69.660, 27.000], ["M9", 69.660, 31.000],
  ["M9", 129.660, 19.000], ["M9", 129.660, 23.000], ["M9", 129.660, 27.000], ["M9", 129.660, 31.000], ["M9", 123.660, 19.000], ["M9", 123.660, 23.000], ["M9", 123.660, 27.000], ["M9", 123.660, 31.000], ["M9", 117.660, 19.000], ["M9", 117.660, 23.000], ["M9", 117.660, 27.000], ["M9", 117.660, 31.000],
  ["M9", 177.660, 19.000], ["M9", 177.660, 23.000], ["M9", 177.660, 27.000], ["M9", 177.660, 31.000], ["M9", 171.660, 19.000], ["M9", 171.660, 23.000], ["M9", 171.660, 27.000], ["M9", 171.660, 31.000],
  ["M9", 231.660, 19.000], ["M9", 231.660, 23.000], ["M9", 231.660, 27.000], ["M9", 231.660, 31.000], ["M9", 225.660, 19.000], ["M9", 225.660, 23.000], ["M9", 225.660, 27.000], ["M9", 225.660, 31.000], ["M9", 219.660, 19.000], ["M9", 219.660, 23.000], ["M9", 219.660, 27.000], ["M9", 219.660, 31.000],
  ["M9", 279.660, 19.000], ["M9", 279.660, 23.000], ["M9", 279.660, 27.000], ["M9", 279.660, 31.000], ["M9", 273.660, 19.000], ["M9", 273.660, 23.000], ["M9", 273.660, 27.000], ["M9", 273.660, 31.000], ["M9", 267.660, 19.000], ["M9", 267.660, 23.000], ["M9", 267.660, 27.000], ["M9", 267.660, 31.000],
  ["M9", 327.660, 19.000], ["M9", 327.660, 23.000], ["M9", 327.660, 27.000], ["M9", 327.660, 31.000], ["M9", 321.660, 19.000], ["M9", 321.660, 23.000], ["M9", 321.660, 27.000], ["M9", 321.660, 31.000],
  ["M9", 381.660, 19.000], ["M9", 381.660, 23.000], ["M9", 381.660, 27.000], ["M9", 381.660, 31.000], ["M9", 375.660, 19.000], ["M9", 375.660, 23.000], ["M9", 375.660, 27.000], ["M9", 375.660, 31.000], ["M9", 369.660, 19.000], ["M9", 369.660, 23.000], ["M9", 369.660, 27.000], ["M9", 369.660, 31.000],
  ["M9", 429.660, 19.000], ["M9", 429.660, 23.000], ["M9", 429.660, 27.000], ["M9", 429.660, 31.000], ["M9", 423.660, 19.000], ["M9", 423.660, 23.000], ["M9", 423.660, 27.000], ["M9", 423.660, 31.000], ["M9", 417.660, 19.000], ["M9", 417.660, 23.000], ["M9", 417.660, 27.000], ["M9", 417.660, 31.000],
  ["M9", 477.660, 19.000], ["M9", 477.660, 23.000], ["M9", 477.660, 27.000], ["M9", 477.660, 31.000], ["M9", 471.660, 19.000], ["M9", 471.660, 23.000], ["M9", 471.660, 27.000], ["M9", 471.660, 31.000],
  ["M9", 27.660, 69.000], ["M9", 27.660, 73.000], ["M9", 27.660, 77.000], ["M9", 27.660, 81.000], ["M9", 21.660, 69.000], ["M9", 21.660, 73.000], ["M9", 21.660, 77.000], ["M9", 21.660, 81.000],
  ["M9", 81.660, 69.000], ["M9", 81.660, 73.000], ["M9", 81.660, 77.000], ["M9", 81.660, 81.000], ["M9", 75.660, 69.000], ["M9", 75.660, 73.000], ["M9", 75.660, 77.000], ["M9", 75.660, 81.000], ["M9", 69.660, 69.000], ["M9", 69.660, 73.000], ["M9", 69.660, 77.000], ["M9", 69.660, 81.000],
  ["M9", 129.660, 69.000], ["M9", 129.660, 73.000], ["M9", 129.660, 77.000], ["M9", 129.660, 81.000], ["M9", 123.660, 69.000], ["M9", 123.660, 73.000], ["M9", 123.660, 77.000], ["M9", 123.660, 81.000], ["M9", 117.660, 69.000], ["M9", 117.660, 73.000], ["M9", 117.660, 77.000], ["M9", 117.660, 81.000],
  ["M9", 177.660, 69.000], ["M9", 177.660, 73.000], ["M9", 177.660, 77.000], ["M9", 177.660, 81.000], ["M9", 171.660, 69.000], ["M9", 171.660, 73.000], ["M9", 171.660, 77.000], ["M9", 171.660, 81.000],
  ["M9", 231.660, 69.000], ["M9", 231.660, 73.000], ["M9", 231.660, 77.000], ["M9", 231.660, 81.000], ["M9", 225.660, 69.000], ["M9", 225.660, 73.000], ["M9", 225.660, 77.000], ["M9", 225.660, 81.000], ["M9", 219.660, 69.000], ["M9", 219.660, 73.000], ["M9", 219.660, 77.000], ["M9", 219.660, 81.000],
  ["M9", 279.660, 69.000], ["M9", 279.660, 73.000], ["M9", 279.660, 77.000], ["M9", 279.660, 81.000], ["M9", 273.660, 69.000], ["M9", 273.660, 73.000], ["M9", 273.660, 77.000], ["M9", 273.660, 81.000], ["M9", 267.660, 69.000], ["M9", 267.660, 73.000], ["M9", 267.660, 77.000], ["M9", 267.660, 81.000],
  ["M9", 327.660, 69.000], ["M9", 327.660, 73.000], ["M9", 327.660, 77.000], ["M9", 327.660, 81.000], ["M9", 321.660, 69.000], ["M9", 321.660, 73.000], ["M9", 321.660, 77.000], ["M9", 321.660, 81.000],
  ["M9", 381.660, 69.000], ["M9", 381.660, 73.000], ["M9", 381.660, 77.000], ["M9", 381.660, 81.000], ["M9", 375.660, 69.000], ["M9", 375.660, 73.000], ["M9", 375.660, 77.000], ["M9", 375.660, 81.000], ["M9", 369.660, 69.000], ["M9", 369.660, 73.000], ["M9", 369.660, 77.000], ["M9", 369.660, 81.000],
  ["M9", 429.660, 69.000], ["M9", 429.660, 73.000], ["M9", 429.660, 77.000], ["M9", 429.660, 81.000], ["M9", 423.660, 69.000], ["M9", 423.660, 73.000], ["M9", 423.660, 77.000], ["M9", 423.660, 81.000], ["M9", 417.660, 69.000], ["M9", 417.660, 73.000], ["M9", 417.660, 77.000], ["M9", 417.660, 81.000],
  ["M9", 477.660, 69.000], ["M9", 477.660, 73.000], ["M9", 477.660, 77.000], ["M9", 477.660, 81.000], ["M9", 471.660, 69.000], ["M9", 471.660, 73.000], ["M9", 471.660, 77.000], ["M9", 471.660, 81.000],
  ["M9", 27.660, 119.000], ["M9", 27.660, 123.000], ["M9", 27.660, 127.000], ["M9", 27.660, 131.000], ["M9", 21.660, 119.000], ["M9", 21.660, 123.000], ["M9", 21.660, 127.000], ["M9", 21.660, 131.000],
  ["M9", 81.660, 119.000], ["M9", 81.660, 123.000], ["M9", 81.660, 127.000], ["M9", 81.660, 131.000], ["M9", 75.660, 119.000], ["M9", 75.660, 123.000], ["M9", 75.660, 127.000], ["M9", 75.660, 131.000], ["M9", 69.660, 119.000], ["M9", 69.660, 123.000], ["M9", 69.660, 127.000], ["M9", 69.660, 131.000],
  ["M9", 129.660, 119.000], ["M9", 129.660, 123.000], ["M9", 129.660, 127.000], ["M9", 129.660, 131.000], ["M9", 123.660, 119.000], ["M9", 123.660, 123.000], ["M9", 123.660, 127.000], ["M9", 123.660, 131.000], ["M9", 117.660, 119.000], ["M9", 117.660, 123.000], ["M9", 117.660, 127.000], ["M9", 117.660, 131.000],
  ["M9", 177.660, 119.000], ["M9", 177.660, 123.000], ["M9", 177.660, 127.000], ["M9", 177.660, 131.000], ["M9", 171.660, 119.000], ["M9", 171.660, 123.000], ["M9", 171.660, 127.000], ["M9", 171.660, 131.000],
  ["M9", 231.660, 119.000], ["M9", 231.660, 123.000], ["M9", 231.660, 127.000], ["M9", 231.660, 131.000], ["M9", 225.660, 119.000], ["M9", 225.660, 123.000], ["M9", 225.660, 127.000], ["M9", 225.660, 131.000], ["M9", 219.660, 119.000], ["M9", 219.660, 123.000], ["M9", 219.660, 127.000], ["M9", 219.660, 131.000],
  ["M9", 279.660, 119.000], ["M9", 279.660, 123.000], ["M9", 279.660, 127.000], ["M9", 279.660, 131.000], ["M9", 273.660, 119.000], ["M9", 273.660, 123.000], ["M9", 273.660, 127.000], ["M9", 273.660, 131.000], ["M9", 267.660, 119.000], ["M9", 267.660, 123.000], ["M9", 267.660, 127.000], ["M9", 267.660, 131.000],
  ["M9", 327.660, 119.000], ["M9", 327.660, 123.000], ["M9", 327.660, 127.000], ["M9", 327.660, 131.000], ["M9", 321.660, 119.000], ["M9", 321.660, 123.000], ["M9", 321.660, 127.000], ["M9", 321.660, 131.000],
  ["M9", 381.660, 119.000], ["M9", 381.660, 123.000], ["M9", 381.660, 127.000], ["M9", 381.660, 131.000], ["M9", 375.660, 119.000], ["M9", 375.660, 123.000], ["M9", 375.660, 127.000], ["M9", 375.660, 131.000], ["M9", 369.660, 119.000], ["M9", 369.660, 123.000], ["M9", 369.660, 127.000], ["M9", 369.660, 131.000],
  ["M9", 429.660, 119.000], ["M9", 429.660, 123.000], ["M9", 429.660, 127.000], ["M9", 429.660, 131.000], ["M9", 423.660, 119.000], ["M9", 423.660, 123.000], ["M9", 423.660, 127.000], ["M9", 423.660, 131.000], ["M9", 417.660, 119.000], ["M9", 417.660, 123.000], ["M9", 417.660, 127.000], ["M9", 417.660, 131.000],
  ["M9", 477.660, 119.000], ["M9", 477.660, 123.000], ["M9", 477.660, 127.000], ["M9", 477.660, 131.000], ["M9", 471.660, 119.000], ["M9", 471.660, 123.000], ["M9", 471.660, 127.000], ["M9", 471.660, 131.000],
  ["M9", 27.660, 169.000], ["M9", 27.660, 173.000], ["M9", 27.660, 177.000], ["M9", 27.660, 181.000], ["M9", 21.660, 169.000], ["M9", 21.660, 173.000], ["M9", 21.660, 177.000], ["M9", 21.660, 181.000],
  ["M9", 81.660, 169.000], ["M9", 81.660, 173.000], ["M9", 81.660, 177.000], ["M9", 81.660, 181.000], ["M9", 75.660, 169.000], ["M9", 75.660, 173.000], ["M9", 75.660, 177.000], ["M9", 75.660, 181.000], ["M9", 69.660, 169.000], ["M9", 69.660, 173.000], ["M9", 69.660, 177.000], ["M9", 69.660, 181.000],
  ["M9", 129.660, 169.000], ["M9", 129.660, 173.000], ["M9", 129.660, 177.000], ["M9", 129.660, 181.000], ["M9", 123.660, 169.000], ["M9", 123.660, 173.000], ["M9", 123.660, 177.000], ["M9", 123.660, 181.000], ["M9", 117.660, 169.000], ["M9", 117.660, 173.000], ["M9", 117.660, 177.000], ["M9", 117.660, 181.000],
  ["M9", 177.660, 169.000], ["M9", 177.660, 173.000], ["M9", 177.660, 177.000], ["M9", 177.660, 181.000], ["M9", 171.660, 169.000], ["M9", 171.660, 173.000], ["M9", 171.660, 177.000], ["M9", 171.660, 181.000],
  ["M9", 231.660, 169.000], ["M9", 231.660, 173.000], ["M9", 231.660, 177.000], ["M9", 231.660, 181.000], ["M9", 225.660, 169.000], ["M9", 225.660, 173.000], ["M9", 225.660, 177.000], ["M9", 225.660, 181.000], ["M9", 219.660, 169.000], ["M9", 219.660, 173.000], ["M9", 219.660, 177.000], ["M9", 219.660, 181.000],
  ["M9", 279.660, 169.000], ["M9", 279.660, 173.000], ["M9", 279.660, 177.000], ["M9", 279.660, 181.000], ["M9", 273.660, 169.000], ["M9", 273.660, 173.000], ["M9", 273.660, 177.000], ["M9", 273.660, 181.000], ["M9", 267.660, 169.000], ["M9", 267.660, 173.000], ["M9", 267.660, 177.000], ["M9", 267.660, 181.000],
  ["M9", 327.660, 169.000], ["M9", 327.660, 173.000], ["M9", 327.660, 177.000], ["M9", 327.660, 181.000], ["M9", 321.660, 169.000], ["M9", 321.660, 173.000], ["M9", 321.660, 177.000], ["M9", 321.660, 181.000],
  ["M9", 381.660, 169.000], ["M9", 381.660, 173.000], ["M9", 381.660, 177.000], ["M9", 381.660, 181.000], ["M9", 375.660, 169.000], ["M9", 375.660, 173.000], ["M9", 375.660, 177.000], ["M9", 375.660, 181.000], ["M9", 369.660, 169.000], ["M9", 369.660, 173.000], ["M9", 369.660, 177.000], ["M9", 369.660, 181.000],
  ["M9", 429.660, 169.000], ["M9", 429.660, 173.000], ["M9", 429.660, 177.000], ["M9", 429.660, 181.000], ["M9", 423.660, 169.000], ["M9", 423.660, 173.000], ["M9", 423.660, 177.000], ["M9", 423.660, 181.000], ["M9", 417.660, 169.000], ["M9", 417.660, 173.000], ["M9", 417.660, 177.000], ["M9", 417.660, 181.000],
  ["M9", 477.660, 169.000], ["M9", 477.660, 173.000], ["M9", 477.660, 177.000], ["M9", 477.660, 181.000], ["M9", 471.660, 169.000], ["M9", 471.660, 173.000], ["M9", 471.660, 177.000], ["M9", 471.660, 181.000],
  ["M9", 27.660, 219.000], ["M9", 27.660, 223.000], ["M9", 27.660, 227.000], ["M9", 27.660, 231.000], ["M9", 21.660, 219.000], ["M9", 21.660, 223.000], ["M9", 21.660, 227.000], ["M9", 21.660, 231.000],
  ["M9", 81.660, 219.000], ["M9", 81.660, 223.000], ["M9", 81.660, 227.000], ["M9", 81.660, 231.000], ["M9", 75.660, 219.000], ["M9", 75.660, 223.000], ["M9", 75.660, 227.000], ["M9", 75.660, 231.000], ["M9", 69.660, 219.000], ["M9", 69.660, 223.000], ["M9", 69.660, 227.000], ["M9", 69.660, 231.000],
  ["M9", 129.660, 219.000], ["M9", 129.660, 223.000], ["M9", 129.660, 227.000], ["M9", 129.660, 231.000], ["M9", 123.660, 219.000], ["M9", 123.660, 223.000], ["M9", 123.660, 227.000], ["M9", 123.660, 231.000], ["M9", 117.660, 219.000], ["M9", 117.660, 223.000], ["M9", 117.660, 227.000], ["M9", 117.660, 231.000],
  ["M9", 177.660, 219.000], ["M9", 177.660, 223.000], ["M9", 177.660, 227.000], ["M9", 177.660, 231.000], ["M9", 171.660, 219.000], ["M9", 171.660, 223.000], ["M9", 171.660, 227.000], ["M9", 171.660, 231.000],
  ["M9", 231.660, 219.000], ["M9", 231.660, 223.000], ["M9", 231.660, 227.000], ["M9", 231.660, 231.000], ["M9", 225.660, 219.000], ["M9", 225.660, 223.000], ["M9", 225.660, 227.000], ["M9", 225.660, 231.000], ["M9", 219.660, 219.000], ["M9", 219.660, 223.000], ["M9", 219.660, 227.000], ["M9", 219.660, 231.000],
  ["M9", 279.660, 219.000], ["M9", 279.660, 223.000], ["M9", 279.660, 227.000], ["M9", 279.660, 231.000], ["M9", 273.660, 219.000], ["M9", 273.660, 223.000], ["M9", 273.660, 227.000], ["M9", 273.660, 231.000], ["M9", 267.660, 219.000], ["M9", 267.660, 223.000], ["M9", 267.660, 227.000], ["M9", 267.660, 231.000],
  ["M9", 327.660, 219.000], ["M9", 327.660, 223.000], ["M9", 327.660, 227.000], ["M9", 327.660, 231.000], ["M9", 321.660, 219.000], ["M9", 321.660, 223.000], ["M9", 321.660, 227.000], ["M9", 321.660, 231.000],
  ["M9", 381.660, 219.000], ["M9", 381.660, 223.000], ["M9", 381.660, 227.000], ["M9", 381.660, 231.000], ["M9", 375.660, 219.000], ["M9", 375.660, 223.000], ["M9", 375.660, 227.000], ["M9", 375.660, 231.000], ["M9", 369.660, 219.000], ["M9", 369.660, 223.000], ["M9", 369.660, 227.000], ["M9", 369.660, 231.000],
  ["M9", 429.660, 219.000], ["M9", 429.660, 223.000], ["M9", 429.660, 227.000], ["M9", 429.660, 231.000], ["M9", 423.660, 219.000], ["M9", 423.660, 223.000], ["M9", 423.660, 227.000], ["M9", 423.660, 231.000], ["M9", 417.660, 219.000], ["M9", 417.660, 223.000], ["M9", 417.660, 227.000], ["M9", 417.660, 231.000],
  ["M9", 477.660, 219.000], ["M9", 477.660, 223.000], ["M9", 477.660, 227.000], ["M9", 477.660, 231.000], ["M9", 471.660, 219.000], ["M9", 471.660, 223.000], ["M9", 471.660, 227.000], ["M9", 471.660, 231.000],
  ["M9", 27.660, 269.000], ["M9", 27.660, 273.000], ["M9", 27.660, 277.000], ["M9", 27.660, 281.000], ["M9", 21.660, 269.000], ["M9", 21.660, 273.000], ["M9", 21.660, 277.000], ["M9", 21.660, 281.000],
  ["M9", 81.660, 269.000], ["M9", 81.660, 273.000], ["M9", 81.660, 277.000], ["M9", 81.660, 281.000], ["M9", 75.660, 269.000], ["M9", 75.660, 273.000], ["M9", 75.660, 277.000], ["M9", 75.660, 281.000], ["M9", 69.660, 269.000], ["M9", 69.660, 273.000], ["M9", 69.660, 277.000], ["M9", 69.660, 281.000],
  ["M9", 129.660, 269.000], ["M9", 129.660, 273.000], ["M9", 129.660, 277.000], ["M9", 129.660, 281.000], ["M9", 123.660, 269.000], ["M9", 123.660, 273.000], ["M9", 123.660, 277.000], ["M9", 123.660, 281.000], ["M9", 117.660, 269.000], ["M9", 117.660, 273.000], ["M9", 117.660, 277.000], ["M9", 117.660, 281.000],
  ["M9", 177.660, 269.000], ["M9", 177.660, 273.000], ["M9", 177.660, 277.000], ["M9", 177.660, 281.000], ["M9", 171.660, 269.000], ["M9", 171.660, 273.000], ["M9", 171.660, 277.000], ["M9", 171.660, 281.000],
  ["M9", 231.660, 269.000], ["M9", 231.660, 273.000], ["M9", 231.660, 277.000], ["M9", 231.660, 281.000], ["M9", 225.660, 269.000], ["M9", 225.660, 273.000], ["M9", 225.660, 277.000], ["M9", 225.660, 281.000], ["M9", 219.660, 269.000], ["M9", 219.660, 273.000], ["M9", 219.660, 277.000], ["M9", 219.660, 281.000],
  ["M9", 279.660, 269.000], ["M9", 279.660, 273.000], ["M9", 279.660, 277.000], ["M9", 279.660, 281.000], ["M9", 273.660, 269.000], ["M9", 273.660, 273.000], ["M9", 273.660, 277.000], ["M9", 273.660, 281.000], ["M9", 267.660, 269.000], ["M9", 267.660, 273.000], ["M9", 267.660, 277.000], ["M9", 267.660, 281.000],
  ["M9", 327.660, 269.000], ["M9", 327.660, 273.000], ["M9", 327.660, 277.000], ["M9", 327.660, 281.000], ["M9", 321.660, 269.000], ["M9", 321.660, 273.000], ["M9", 321.660, 277.000], ["M9", 321.660, 281.000],
  ["M9", 381.660, 269.000], ["M9", 381.660, 273.000], ["M9", 381.660, 277.000], ["M9", 381.660, 281.000], ["M9", 375.660, 269.000], ["M9", 375.660, 273.000], ["M9", 375.660, 277.000], ["M9", 375.660, 281.000], ["M9", 369.660, 269.000], ["M9", 369.660, 273.000], ["M9", 369.660, 277.000], ["M9", 369.660, 281.000],
  ["M9", 429.660, 269.000], ["M9", 429.660, 273.000], ["M9", 429.660, 277.000], ["M9", 429.660, 281.000], ["M9", 423.660, 269.000], ["M9", 423.660, 273.000], ["M9", 423.660, 277.000], ["M9", 423.660, 281.000], ["M9", 417.660, 269.000], ["M9", 417.660, 273.000], ["M9", 417.660, 277.000], ["M9", 417.660, 281.000],
  ["M9", 477.660, 269.000], ["M9", 477.660, 273.000], ["M9", 477.660, 277.000], ["M9", 477.660, 281.000], ["M9", 471.660, 269.000], ["M9", 471.660, 273.000], ["M9", 471.660, 277.000], ["M9", 471.660, 281.000]
]
sources.VSS = [
  ["M9", 54.660, 44.000], ["M9", 54.660, 48.000], ["M9", 54.660, 52.000], ["M9", 54.660, 56.000], ["M9", 48.660, 44.000], ["M9", 48.660, 48.000], ["M9", 48.660, 52.000], ["M9", 48.660, 56.000], ["M9", 42.660, 44.000], ["M9", 42.660, 48.000], ["M9", 42.660, 52.000], ["M9", 42.660, 56.000],
  ["M9", 102.660, 44.000], ["M9", 102.660, 48.000], ["M9", 102.660, 52.000], ["M9", 102.660, 56.000], ["M9", 96.660, 44.000], ["M9", 96.660, 48.000], ["M9", 96.660, 52.000], ["M9", 96.660, 56.000],
  ["M9", 156.660, 44.000], ["M9", 156.660, 48.000], ["M9", 156.660, 52.000], ["M9", 156.660, 56.000], ["M9", 150.660, 44.000], ["M9", 150.660, 48.000], ["M9", 150.660, 52.000], ["M9", 150.660, 56.000], ["M9", 144.660, 44.000], ["M9", 144.660, 48.000], ["M9", 144.660, 52.000], ["M9", 144.660, 56.000],
  ["M9", 204.660, 44.000], ["M9", 204.660, 48.000], ["M9", 204.660, 52.000], ["M9", 204.660, 56.000], ["M9", 198.660, 44.000], ["M9", 198.660, 48.000], ["M9", 198.660, 52.000], ["M9", 198.660, 56.000], ["M9", 192.660, 44.000], ["M9", 192.660, 48.000], ["M9", 192.660, 52.000], ["M9", 192.660, 56.000],
  ["M9", 252.660, 44.000], ["M9", 252.660, 48.000], ["M9", 252.660, 52.000], ["M9", 252.660, 56.000], ["M9", 246.660, 44.000], ["M9", 246.660, 48.000], ["M9", 246.660, 52.000], ["M9", 246.660, 56.000],
  ["M9", 306.660, 44.000], ["M9", 306.660, 48.000], ["M9", 306.660, 52.000], ["M9", 306.660, 56.000], ["M9", 300.660, 44.000], ["M9", 300.660, 48.000], ["M9", 300.660, 52.000], ["M9", 300.660, 56.000], ["M9", 294.660, 44.000], ["M9", 294.660, 48.000], ["M9", 294.660, 52.000], ["M9", 294.660, 56.000],
  ["M9", 354.660, 44.000], ["M9", 354.660, 48.000], ["M9", 354.660, 52.000], ["M9", 354.660, 56.000], ["M9", 348.660, 44.000], ["M9", 348.660, 48.000], ["M9", 348.660, 52.000], ["M9", 348.660, 56.000], ["M9", 342.660, 44.000], ["M9", 342.660, 48.000], ["M9", 342.660, 52.000], ["M9", 342.660, 56.000],
  ["M9", 402.660, 44.000], ["M9", 402.660, 48.000], ["M9", 402.660, 52.000], ["M9", 402.660, 56.000], ["M9", 396.660, 44.000], ["M9", 396.660, 48.000], ["M9", 396.660, 52.000], ["M9", 396.660, 56.000],
  ["M9", 456.660, 44.000], ["M9", 456.660, 48.000], ["M9", 456.660, 52.000], ["M9", 456.660, 56.000], ["M9", 450.660, 44.000], ["M9", 450.660, 48.000], ["M9", 450.660, 52.000], ["M9", 450.660, 56.000], ["M9", 444.660, 44.000], ["M9", 444.660, 48.000], ["M9", 444.660, 52.000], ["M9", 444.660, 56.000],
  ["M9", 54.660, 94.000], ["M9", 54.660, 98.000], ["M9", 54.660, 102.000], ["M9", 54.660, 106.000], ["M9", 48.660, 94.000], ["M9", 48.660, 98.000], ["M9", 48.660, 102.000], ["M9", 48.660, 106.000], ["M9", 42.660, 94.000], ["M9", 42.660, 98.000], ["M9", 42.660, 102.000], ["M9", 42.660, 106.000],
  ["M9", 102.660, 94.000], ["M9", 102.660, 98.000], ["M9", 102.660, 102.000], ["M9", 102.660, 106.000], ["M9", 96.660, 94.000], ["M9", 96.660, 98.000], ["M9", 96.660, 102.000], ["M9", 96.660, 106.000],
  ["M9", 156.660, 94.000], ["M9", 156.660, 98.000], ["M9", 156.660, 102.000], ["M9", 156.660, 106.000], ["M9", 150.660, 94.000], ["M9", 150.660, 98.000], ["M9", 150.660, 102.000], ["M9", 150.660, 106.000], ["M9", 144.660, 94.000], ["M9", 144.660, 98.000], ["M9", 144.660, 102.000], ["M9", 144.660, 106.000],
  ["M9", 204.660, 94.000], ["M9", 204.660, 98.000], ["M9", 204.660, 102.000], ["M9", 204.660, 106.000], ["M9", 198.660, 94.000], ["M9", 198.660, 98.000], ["M9", 198.660, 102.000], ["M9", 198.660, 106.000], ["M9", 192.660, 94.000], ["M9", 192.660, 98.000], ["M9", 192.660, 102.000], ["M9", 192.660, 106.000],
  ["M9", 252.660, 94.000], ["M9", 252.660, 98.000], ["M9", 252.660, 102.000], ["M9", 252.660, 106.000], ["M9", 246.660, 94.000], ["M9", 246.660, 98.000], ["M9", 246.660, 102.000], ["M9", 246.660, 106.000],
  ["M9", 306.660, 94.000], ["M9", 306.660, 98.000], ["M9", 306.660, 102.000], ["M9", 306.660, 106.000], ["M9", 300.660, 94.000], ["M9", 300.660, 98.000], ["M9", 300.660, 102.000], ["M9", 300.660, 106.000], ["M9", 294.660, 94.000], ["M9", 294.660, 98.000], ["M9", 294.660, 102.000], ["M9", 294.660, 106.000],
  ["M9", 354.660, 94.000], ["M9", 354.660, 98.000], ["M9", 354.660, 102.000], ["M9", 354.660, 106.000], ["M9", 348.660, 94.000], ["M9", 348.660, 98.000], ["M9", 348.660, 102.000], ["M9", 348.660, 106.000], ["M9", 342.660, 94.000], ["M9", 342.660, 98.000], ["M9", 342.660, 102.000], ["M9", 342.660, 106.000],
  ["M9", 402.660, 94.000], ["M9", 402.660, 98.000], ["M9", 402.660, 102.000], ["M9", 402.660, 106.000], ["M9", 396.660, 94.000], ["M9", 396.660, 98.000], ["M9", 396.660, 102.000], ["M9", 396.660, 106.000],
  ["M9", 456.660, 94.000], ["M9", 456.660, 98.000], ["M9", 456.660, 102.000], ["M9", 456.660, 106.000], ["M9", 450.660, 94.000], ["M9", 450.660, 98.000], ["M9", 450.660, 102.000], ["M9", 450.660, 106.000], ["M9", 444.660, 94.000], ["M9", 444.660, 98.000], ["M9", 444.660, 102.000], ["M9", 444.660, 106.000],
  ["M9", 54.660, 144.000], ["M9", 54.660, 148.000], ["M9", 54.660, 152.000], ["M9", 54.660, 156.000], ["M9", 48.660, 144.000], ["M9", 48.660, 148.000], ["M9", 48.660, 152.000], ["M9", 48.660, 156.000], ["M9", 42.660, 144.000], ["M9", 42.660, 148.000], ["M9", 42.660, 152.000], ["M9", 42.660, 156.000],
  ["M9", 102.660, 144.000], ["M9", 102.660, 148.000], ["M9", 102.660, 152.000], ["M9", 102.660, 156.000], ["M9", 96.660, 144.000], ["M9", 96.660, 148.000], ["M9", 96.660, 152.000], ["M9", 96.660, 156.000],
  ["M9", 156.660, 144.000], ["M9", 156.660, 148.000], ["M9", 156.660, 152.000], ["M9", 156.660, 156.000], ["M9", 150.660, 144.000], ["M9", 150.660, 148.000], ["M9", 150.660, 152.000], ["M9", 150.660, 156.000], ["M9", 144.660, 144.000], ["M9", 144.660, 148.000], ["M9", 144.660, 152.000], ["M9", 144.660, 156.000],
  ["M9", 204.660, 144.000], ["M9", 204.660, 148.000], ["M9", 204.660, 152.000], ["M9", 204.660, 156.000], ["M9", 198.660, 144.000], ["M9", 198.660, 148.000], ["M9", 198.660, 152.000], ["M9", 198.660, 156.000], ["M9", 192.660, 144.000], ["M9", 192.660, 148.000], ["M9", 192.660, 152.000], ["M9", 192.660, 156.000],
  ["M9", 252.660, 144.000], ["M9", 252.660, 148.000], ["M9", 252.660, 152.000], ["M9", 252.660, 156.000], ["M9", 246.660, 144.000], ["M9", 246.660, 148.000], ["M9", 246.660, 152.000], ["M9", 246.660, 156.000],
  ["M9", 306.660, 144.000], ["M9", 306.660, 148.000], ["M9", 306.660, 152.000], ["M9", 306.660, 156.000], ["M9", 300.660, 144.000], ["M9", 300.660, 148.000], ["M9", 300.660, 152.000], ["M9", 300.660, 156.000], ["M9", 294.660, 144.000], ["M9", 294.660, 148.000], ["M9", 294.660, 152.000], ["M9", 294.660, 156.000],
  ["M9", 354.660, 144.000], ["M9", 354.660, 148.000], ["M9", 354.660, 152.000], ["M9", 354.660, 156.000], ["M9", 348.660, 144.000], ["M9", 348.660, 148.000], ["M9", 348.660, 152.000], ["M9", 348.660, 156.000], ["M9", 342.660, 144.000], ["M9", 342.660, 148.000], ["M9", 342.660, 152.000], ["M9", 342.660, 156.000],
  ["M9", 402.660, 144.000], ["M9", 402.660, 148.000], ["M9", 402.660, 152.000], ["M9", 402.660, 156.000], ["M9", 396.660, 144.000], ["M9", 396.660, 148.000], ["M9", 396.660, 152.000], ["M9", 396.660, 156.000],
  ["M9", 456.660, 144.000], ["M9", 456.660, 148.000], ["M9", 456.660, 152.000], ["M9", 456.660, 156.000], ["M9", 450.660, 144.000], ["M9", 450.660, 148.000], ["M9", 450.660, 152.000], ["M9", 450.660, 156.000], ["M9", 444.660, 144.000], ["M9", 444.660, 148.000], ["M9", 444.660, 152.000], ["M9", 444.660, 156.000],
  ["M9", 54.660, 194.000], ["M9", 54.660, 198.000], ["M9", 54.660, 202.000], ["M9", 54.660, 206.000], ["M9", 48.660, 194.000], ["M9", 48.660, 198.000], ["M9", 48.660, 202.000], ["M9", 48.660, 206.000], ["M9", 42.660, 194.000], ["M9", 42.660, 198.000], ["M9", 42.660, 202.000], ["M9", 42.660, 206.000],
  ["M9", 102.660, 194.000], ["M9", 102.660, 198.000], ["M9", 102.660, 202.000], ["M9", 102.660, 206.000], ["M9", 96.660, 194.000], ["M9", 96.660, 198.000], ["M9", 96.660, 202.000], ["M9", 96.660, 206.000],
  ["M9", 156.660, 194.000], ["M9", 156.660, 198.000], ["M9", 156.660, 202.000], ["M9", 156.660, 206.000], ["M9", 150.660, 194.000], ["M9", 150.660, 198.000], ["M9", 150.660, 202.000], ["M9", 150.660, 206.000], ["M9", 144.660, 194.000], ["M9", 144.660, 198.000], ["M9", 144.660, 202.000], ["M9", 144.660, 206.000],
  ["M9", 204.660, 194.000], ["M9", 204.660, 198.000], ["M9", 204.660, 202.000], ["M9", 204.660, 206.000], ["M9", 198.660, 194.000], ["M9", 198.660, 198.000], ["M9", 198.660, 202.000], ["M9", 198.660, 206.000], ["M9", 192.660, 194.000], ["M9", 192.660, 198.000], ["M9", 192.660, 202.000], ["M9", 192.660, 206.000],
  ["M9", 252.660, 194.000], ["M9", 252.660, 198.000], ["M9", 252.660, 202.000], ["M9", 252.660, 206.000], ["M9", 246.660, 194.000], ["M9", 246.660, 198.000], ["M9", 246.660, 202.000], ["M9", 246.660, 206.000],
  ["M9", 306.660, 194.000], ["M9", 306.660, 198.000], ["M9", 306.660, 202.000], ["M9", 306.660, 206.000], ["M9", 300.660, 194.000], ["M9", 300.660, 198.000], ["M9", 300.660, 202.000], ["M9", 300.660, 206.000], ["M9", 294.660, 194.000], ["M9", 294.660, 198.000], ["M9", 294.660, 202.000], ["M9", 294.660, 206.000],
  ["M9", 354.660, 194.000], ["M9", 354.660, 198.000], ["M9", 354.660, 202.000], ["M9", 354.660, 206.000], ["M9", 348.660, 194.000], ["M9", 348.660, 198.000], ["M9", 348.660, 202.000], ["M9", 348.660, 206.000], ["M9", 342.660, 194.000], ["M9", 342.660, 198.000], ["M9", 342.660, 202.000], ["M9", 342.660, 206.000],
  ["M9", 402.660, 194.000], ["M9", 402.660, 198.000], ["M9", 402.660, 202.000], ["M9", 402.660, 206.000], ["M9", 396.660, 194.000], ["M9", 396.660, 198.000], ["M9", 396.660, 202.000], ["M9", 396.660, 206.000],
  ["M9", 456.660, 194.000], ["M9", 456.660, 198.000], ["M9", 456.660, 202.000], ["M9", 456.660, 206.000], ["M9", 450.660, 194.000], ["M9", 450.660, 198.000], ["M9", 450.660, 202.000], ["M9", 450.660, 206.000], ["M9", 444.660, 194.000], ["M9", 444.660, 198.000], ["M9", 444.660, 202.000], ["M9", 444.660, 206.000],
  ["M9", 54.660, 244.000], ["M9", 54.660, 248.000], ["M9", 54.660, 252.000], ["M9", 54.660, 256.000], ["M9", 48.660, 244.000], ["M9", 48.660, 248.000], ["M9", 48.660, 252.000], ["M9", 48.660, 256.000], ["M9", 42.660, 244.000], ["M9", 42.660, 248.000], ["M9", 42.660, 252.000], ["M9", 42.660, 256.000],
  ["M9", 102.660, 244.000], ["M9", 102.660, 248.000], ["M9", 102.660, 252.000], ["M9", 102.660, 256.000], ["M9", 96.660, 244.000], ["M9", 96.660, 248.000], ["M9", 96.660, 252.000], ["M9", 96.660, 256.000],
  ["M9", 156.660, 244.000], ["M9", 156.660, 248.000], ["M9", 156.660, 252.000], ["M9", 156.660, 256.000], ["M9", 150.660, 244.000], ["M9", 150.660, 248.000], ["M9", 150.660, 252.000], ["M9", 150.660, 256.000], ["M9", 144.660, 244.000], ["M9", 144.660, 248.000], ["M9", 144.660, 252.000], ["M9", 144.660, 256.000],
  ["M9", 204.660, 244.000], ["M9", 204.660, 248.000], ["M9", 204.660, 252.000], ["M9", 204.660, 256.000], ["M9", 198.660, 244.000], ["M9", 198.660, 248.000], ["M9", 198.660, 252.000], ["M9", 198.660, 256.000], ["M9", 192.660, 244.000], ["M9", 192.660, 248.000], ["M9", 192.660, 252.000], ["M9", 192.660, 256.000],
  ["M9", 252.660, 244.000], ["M9", 252.660, 248.000], ["M9", 252.660, 252.000], ["M9", 252.660, 256.000], ["M9", 246.660, 244.000], ["M9", 246.660, 248.000], ["M9", 246.660, 252.000], ["M9", 246.660, 256.000],
  ["M9", 306.660, 244.000], ["M9", 306.660, 248.000], ["M9", 306.660, 252.000], ["M9", 306.660, 256.000], ["M9", 300.660, 244.000], ["M9", 300.660, 248.000], ["M9", 300.660, 252.000], ["M9", 300.660, 256.000], ["M9", 294.660, 244.000], ["M9", 294.660, 248.000], ["M9", 294.660, 252.000], ["M9", 294.660, 256.000],
  ["M9", 354.660, 244.000], ["M9", 354.660, 248.000], ["M9", 354.660, 252.000], ["M9", 354.660, 256.000], ["M9", 348.660, 244.000], ["M9", 348.660, 248.000], ["M9", 348.660, 252.000], ["M9", 348.660, 256.000], ["M9", 342.660, 244.000], ["M9", 342.660, 248.000], ["M9", 342.660, 252.000], ["M9", 342.660, 256.000],
  ["M9", 402.660, 244.000], ["M9", 402.660, 248.000], ["M9", 402.660, 252.000], ["M9", 402.660, 256.000], ["M9", 396.660, 244.000], ["M9", 396.660, 248.000], ["M9", 396.660, 252.000], ["M9", 396.660, 256.000],
  ["M9", 456.660, 244.000], ["M9", 456.660, 248.000], ["M9", 456.660, 252.000], ["M9", 456.660, 256.000], ["M9", 450.660, 244.000], ["M9", 450.660, 248.000], ["M9", 450.660, 252.000], ["M9", 450.660, 256.000], ["M9", 444.660, 244.000], ["M9", 444.660, 248.000], ["M9", 444.660, 252.000], ["M9", 444.660, 256.000],
  ["M9", 54.660, 294.000], ["M9", 54.660, 298.000], ["M9", 54.660, 302.000], ["M9", 54.660, 306.000], ["M9", 48.660, 294.000], ["M9", 48.660, 298.000], ["M9", 48.660, 302.000], ["M9", 48.660, 306.000], ["M9", 42.660, 294.000], ["M9", 42.660, 298.000], ["M9", 42.660, 302.000], ["M9", 42.660, 306.000],
  ["M9", 102.660, 294.000], ["M9", 102.660, 298.000], ["M9", 102.660, 302.000], ["M9", 102.660, 306.000], ["M9", 96.660, 294.000], ["M9", 96.660, 298.000], ["M9", 96.660, 302.000], ["M9", 96.660, 306.000],
  ["M9", 156.660, 294.000], ["M9", 156.660, 298.000], ["M9", 156.660, 302.000], ["M9", 156.660, 306.000], ["M9", 150.660, 294.000], ["M9", 150.660, 298.000], ["M9", 150.660, 302.000], ["M9", 150.660, 306.000], ["M9", 144.660, 294.000], ["M9", 144.660, 298.000], ["M9", 144.660, 302.000], ["M9", 144.660, 306.000],
  ["M9", 204.660, 294.000], ["M9", 204.660, 298.000], ["M9", 204.660, 302.000], ["M9", 204.660, 306.000], ["M9", 198.660, 294.000], ["M9", 198.660, 298.000], ["M9", 198.660, 302.000], ["M9", 198.660, 306.000], ["M9", 192.660, 294.000], ["M9", 192.660, 298.000], ["M9", 192.660, 302.000], ["M9", 192.660, 306.000],
  ["M9", 252.660, 294.000], ["M9", 252.660, 298.000], ["M9", 252.660, 302.000], ["M9", 252.660, 306.000], ["M9", 246.660, 294.000], ["M9", 246.660, 298.000], ["M9", 246.660, 302.000], ["M9", 246.660, 306.000],
  ["M9", 306.660, 294.000], ["M9", 306.660, 298.000], ["M9", 306.660, 302.000], ["M9", 306.660, 306.000], ["M9", 300.660, 294.000], ["M9", 300.660, 298.000], ["M9", 300.660, 302.000], ["M9", 300.660, 306.000], ["M9", 294.660, 294.000], ["M9", 294.660, 298.000], ["M9", 294.660, 302.000], ["M9", 294.660, 306.000],
  ["M9", 354.660, 294.000], ["M9", 354.660, 298.000], ["M9", 354.660, 302.000], ["M9", 354.660, 306.000], ["M9", 348.660, 294.000], ["M9", 348.660, 298.000], ["M9", 348.660, 302.000], ["M9", 348.660, 306.000], ["M9", 342.660, 294.000], ["M9", 342.660, 298.000], ["M9", 342.660, 302.000], ["M9", 342.660, 306.000],
  ["M9", 402.660, 294.000], ["M9", 402.660, 298.000], ["M9", 402.660, 302.000], ["M9", 402.660, 306.000], ["M9", 396.660, 294.000], ["M9", 396.660, 298.000], ["M9", 396.660, 302.000], ["M9", 396.660, 306.000],
  ["M9", 456.660, 294.000], ["M9", 456.660, 298.000], ["M9", 456.660, 302.000], ["M9", 456.660, 306.000], ["M9", 450.660, 294.000], ["M9", 450.660, 298.000], ["M9", 450.660, 302.000], ["M9", 450.660, 306.000], ["M9", 444.660, 294.000], ["M9", 444.660, 298.000], ["M9", 444.660, 302.000], ["M9", 444.660, 306.000]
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
