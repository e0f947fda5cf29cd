# The layout judged: the signed-off build, or a trial ECO on it (-D layout=trial)
include = ["signoff/pgen_top.limits.toml", "signoff/pgen_top.$layout.toml"]
design = "design.json"
# Eight lane abstracts, eighteen SRAMs and about 15,000 own cells
patience = 4

[vars]
layout = "final"
lane = "build/lane/views"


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
  ["M9", 31.660, 19.000], ["M9", 31.660, 23.000], ["M9", 31.660, 27.000], ["M9", 31.660, 31.000], ["M9", 26.060, 19.000], ["M9", 26.060, 23.000], ["M9", 26.060, 27.000], ["M9", 26.060, 31.000], ["M9", 20.460, 19.000], ["M9", 20.460, 23.000], ["M9", 20.460, 27.000], ["M9", 20.460, 31.000],
  ["M9", 82.060, 19.000], ["M9", 82.060, 23.000], ["M9", 82.060, 27.000], ["M9", 82.060, 31.000], ["M9", 76.460, 19.000], ["M9", 76.460, 23.000], ["M9", 76.460, 27.000], ["M9", 76.460, 31.000], ["M9", 70.860, 19.000], ["M9", 70.860, 23.000], ["M9", 70.860, 27.000], ["M9", 70.860, 31.000],
  ["M9", 132.460, 19.000], ["M9", 132.460, 23.000], ["M9", 132.460, 27.000], ["M9", 132.460, 31.000], ["M9", 126.860, 19.000], ["M9", 126.860, 23.000], ["M9", 126.860, 27.000], ["M9", 126.860, 31.000], ["M9", 121.260, 19.000], ["M9", 121.260, 23.000], ["M9", 121.260, 27.000], ["M9", 121.260, 31.000],
  ["M9", 182.860, 19.000], ["M9", 182.860, 23.000], ["M9", 182.860, 27.000], ["M9", 182.860, 31.000], ["M9", 177.260, 19.000], ["M9", 177.260, 23.000], ["M9", 177.260, 27.000], ["M9", 177.260, 31.000], ["M9", 171.660, 19.000], ["M9", 171.660, 23.000], ["M9", 171.660, 27.000], ["M9", 171.660, 31.000],
  ["M9", 227.660, 19.000], ["M9", 227.660, 23.000], ["M9", 227.660, 27.000], ["M9", 227.660, 31.000], ["M9", 222.060, 19.000], ["M9", 222.060, 23.000], ["M9", 222.060, 27.000], ["M9", 222.060, 31.000],
  ["M9", 278.060, 19.000], ["M9", 278.060, 23.000], ["M9", 278.060, 27.000], ["M9", 278.060, 31.000], ["M9", 272.460, 19.000], ["M9", 272.460, 23.000], ["M9", 272.460, 27.000], ["M9", 272.460, 31.000],
  ["M9", 328.460, 19.000], ["M9", 328.460, 23.000], ["M9", 328.460, 27.000], ["M9", 328.460, 31.000], ["M9", 322.860, 19.000], ["M9", 322.860, 23.000], ["M9", 322.860, 27.000], ["M9", 322.860, 31.000], ["M9", 317.260, 19.000], ["M9", 317.260, 23.000], ["M9", 317.260, 27.000], ["M9", 317.260, 31.000],
  ["M9", 378.860, 19.000], ["M9", 378.860, 23.000], ["M9", 378.860, 27.000], ["M9", 378.860, 31.000], ["M9", 373.260, 19.000], ["M9", 373.260, 23.000], ["M9", 373.260, 27.000], ["M9", 373.260, 31.000], ["M9", 367.660, 19.000], ["M9", 367.660, 23.000], ["M9", 367.660, 27.000], ["M9", 367.660, 31.000],
  ["M9", 429.260, 19.000], ["M9", 429.260, 23.000], ["M9", 429.260, 27.000], ["M9", 429.260, 31.000], ["M9", 423.660, 19.000], ["M9", 423.660, 23.000], ["M9", 423.660, 27.000], ["M9", 423.660, 31.000], ["M9", 418.060, 19.000], ["M9", 418.060, 23.000], ["M9", 418.060, 27.000], ["M9", 418.060, 31.000],
  ["M9", 479.660, 19.000], ["M9", 479.660, 23.000], ["M9", 479.660, 27.000], ["M9", 479.660, 31.000], ["M9", 474.060, 19.000], ["M9", 474.060, 23.000], ["M9", 474.060, 27.000], ["M9", 474.060, 31.000], ["M9", 468.460, 19.000], ["M9", 468.460, 23.000], ["M9", 468.460, 27.000], ["M9", 468.460, 31.000],
  ["M9", 31.660, 69.000], ["M9", 31.660, 73.000], ["M9", 31.660, 77.000], ["M9", 31.660, 81.000], ["M9", 26.060, 69.000], ["M9", 26.060, 73.000], ["M9", 26.060, 77.000], ["M9", 26.060, 81.000], ["M9", 20.460, 69.000], ["M9", 20.460, 73.000], ["M9", 20.460, 77.000], ["M9", 20.460, 81.000],
  ["M9", 82.060, 69.000], ["M9", 82.060, 73.000], ["M9", 82.060, 77.000], ["M9", 82.060, 81.000], ["M9", 76.460, 69.000], ["M9", 76.460, 73.000], ["M9", 76.460, 77.000], ["M9", 76.460, 81.000], ["M9", 70.860, 69.000], ["M9", 70.860, 73.000], ["M9", 70.860, 77.000], ["M9", 70.860, 81.000],
  ["M9", 132.460, 69.000], ["M9", 132.460, 73.000], ["M9", 132.460, 77.000], ["M9", 132.460, 81.000], ["M9", 126.860, 69.000], ["M9", 126.860, 73.000], ["M9", 126.860, 77.000], ["M9", 126.860, 81.000], ["M9", 121.260, 69.000], ["M9", 121.260, 73.000], ["M9", 121.260, 77.000], ["M9", 121.260, 81.000],
  ["M9", 182.860, 69.000], ["M9", 182.860, 73.000], ["M9", 182.860, 77.000], ["M9", 182.860, 81.000], ["M9", 177.260, 69.000], ["M9", 177.260, 73.000], ["M9", 177.260, 77.000], ["M9", 177.260, 81.000], ["M9", 171.660, 69.000], ["M9", 171.660, 73.000], ["M9", 171.660, 77.000], ["M9", 171.660, 81.000],
  ["M9", 227.660, 69.000], ["M9", 227.660, 73.000], ["M9", 227.660, 77.000], ["M9", 227.660, 81.000], ["M9", 222.060, 69.000], ["M9", 222.060, 73.000], ["M9", 222.060, 77.000], ["M9", 222.060, 81.000],
  ["M9", 278.060, 69.000], ["M9", 278.060, 73.000], ["M9", 278.060, 77.000], ["M9", 278.060, 81.000], ["M9", 272.460, 69.000], ["M9", 272.460, 73.000], ["M9", 272.460, 77.000], ["M9", 272.460, 81.000],
  ["M9", 328.460, 69.000], ["M9", 328.460, 73.000], ["M9", 328.460, 77.000], ["M9", 328.460, 81.000], ["M9", 322.860, 69.000], ["M9", 322.860, 73.000], ["M9", 322.860, 77.000], ["M9", 322.860, 81.000], ["M9", 317.260, 69.000], ["M9", 317.260, 73.000], ["M9", 317.260, 77.000], ["M9", 317.260, 81.000],
  ["M9", 378.860, 69.000], ["M9", 378.860, 73.000], ["M9", 378.860, 77.000], ["M9", 378.860, 81.000], ["M9", 373.260, 69.000], ["M9", 373.260, 73.000], ["M9", 373.260, 77.000], ["M9", 373.260, 81.000], ["M9", 367.660, 69.000], ["M9", 367.660, 73.000], ["M9", 367.660, 77.000], ["M9", 367.660, 81.000],
  ["M9", 429.260, 69.000], ["M9", 429.260, 73.000], ["M9", 429.260, 77.000], ["M9", 429.260, 81.000], ["M9", 423.660, 69.000], ["M9", 423.660, 73.000], ["M9", 423.660, 77.000], ["M9", 423.660, 81.000], ["M9", 418.060, 69.000], ["M9", 418.060, 73.000], ["M9", 418.060, 77.000], ["M9", 418.060, 81.000],
  ["M9", 479.660, 69.000], ["M9", 479.660, 73.000], ["M9", 479.660, 77.000], ["M9", 479.660, 81.000], ["M9", 474.060, 69.000], ["M9", 474.060, 73.000], ["M9", 474.060, 77.000], ["M9", 474.060, 81.000], ["M9", 468.460, 69.000], ["M9", 468.460, 73.000], ["M9", 468.460, 77.000], ["M9", 468.460, 81.000],
  ["M9", 31.660, 119.000], ["M9", 31.660, 123.000], ["M9", 31.660, 127.000], ["M9", 31.660, 131.000], ["M9", 26.060, 119.000], ["M9", 26.060, 123.000], ["M9", 26.060, 127.000], ["M9", 26.060, 131.000], ["M9", 20.460, 119.000], ["M9", 20.460, 123.000], ["M9", 20.460, 127.000], ["M9", 20.460, 131.000],
  ["M9", 82.060, 119.000], ["M9", 82.060, 123.000], ["M9", 82.060, 127.000], ["M9", 82.060, 131.000], ["M9", 76.460, 119.000], ["M9", 76.460, 123.000], ["M9", 76.460, 127.000], ["M9", 76.460, 131.000], ["M9", 70.860, 119.000], ["M9", 70.860, 123.000], ["M9", 70.860, 127.000], ["M9", 70.860, 131.000],
  ["M9", 132.460, 119.000], ["M9", 132.460, 123.000], ["M9", 132.460, 127.000], ["M9", 132.460, 131.000], ["M9", 126.860, 119.000], ["M9", 126.860, 123.000], ["M9", 126.860, 127.000], ["M9", 126.860, 131.000], ["M9", 121.260, 119.000], ["M9", 121.260, 123.000], ["M9", 121.260, 127.000], ["M9", 121.260, 131.000],
  ["M9", 182.860, 119.000], ["M9", 182.860, 123.000], ["M9", 182.860, 127.000], ["M9", 182.860, 131.000], ["M9", 177.260, 119.000], ["M9", 177.260, 123.000], ["M9", 177.260, 127.000], ["M9", 177.260, 131.000], ["M9", 171.660, 119.000], ["M9", 171.660, 123.000], ["M9", 171.660, 127.000], ["M9", 171.660, 131.000],
  ["M9", 227.660, 119.000], ["M9", 227.660, 123.000], ["M9", 227.660, 127.000], ["M9", 227.660, 131.000], ["M9", 222.060, 119.000], ["M9", 222.060, 123.000], ["M9", 222.060, 127.000], ["M9", 222.060, 131.000],
  ["M9", 278.060, 119.000], ["M9", 278.060, 123.000], ["M9", 278.060, 127.000], ["M9", 278.060, 131.000], ["M9", 272.460, 119.000], ["M9", 272.460, 123.000], ["M9", 272.460, 127.000], ["M9", 272.460, 131.000],
  ["M9", 328.460, 119.000], ["M9", 328.460, 123.000], ["M9", 328.460, 127.000], ["M9", 328.460, 131.000], ["M9", 322.860, 119.000], ["M9", 322.860, 123.000], ["M9", 322.860, 127.000], ["M9", 322.860, 131.000], ["M9", 317.260, 119.000], ["M9", 317.260, 123.000], ["M9", 317.260, 127.000], ["M9", 317.260, 131.000],
  ["M9", 378.860, 119.000], ["M9", 378.860, 123.000], ["M9", 378.860, 127.000], ["M9", 378.860, 131.000], ["M9", 373.260, 119.000], ["M9", 373.260, 123.000], ["M9", 373.260, 127.000], ["M9", 373.260, 131.000], ["M9", 367.660, 119.000], ["M9", 367.660, 123.000], ["M9", 367.660, 127.000], ["M9", 367.660, 131.000],
  ["M9", 429.260, 119.000], ["M9", 429.260, 123.000], ["M9", 429.260, 127.000], ["M9", 429.260, 131.000], ["M9", 423.660, 119.000], ["M9", 423.660, 123.000], ["M9", 423.660, 127.000], ["M9", 423.660, 131.000], ["M9", 418.060, 119.000], ["M9", 418.060, 123.000], ["M9", 418.060, 127.000], ["M9", 418.060, 131.000],
  ["M9", 479.660, 119.000], ["M9", 479.660, 123.000], ["M9", 479.660, 127.000], ["M9", 479.660, 131.000], ["M9", 474.060, 119.000], ["M9", 474.060, 123.000], ["M9", 474.060, 127.000], ["M9", 474.060, 131.000], ["M9", 468.460, 119.000], ["M9", 468.460, 123.000], ["M9", 468.460, 127.000], ["M9", 468.460, 131.000],
  ["M9", 31.660, 169.000], ["M9", 31.660, 173.000], ["M9", 31.660, 177.000], ["M9", 31.660, 181.000], ["M9", 26.060, 169.000], ["M9", 26.060, 173.000], ["M9", 26.060, 177.000], ["M9", 26.060, 181.000], ["M9", 20.460, 169.000], ["M9", 20.460, 173.000], ["M9", 20.460, 177.000], ["M9", 20.460, 181.000],
  ["M9", 82.060, 169.000], ["M9", 82.060, 173.000], ["M9", 82.060, 177.000], ["M9", 82.060, 181.000], ["M9", 76.460, 169.000], ["M9", 76.460, 173.000], ["M9", 76.460, 177.000], ["M9", 76.460, 181.000], ["M9", 70.860, 169.000], ["M9", 70.860, 173.000], ["M9", 70.860, 177.000], ["M9", 70.860, 181.000],
  ["M9", 132.460, 169.000], ["M9", 132.460, 173.000], ["M9", 132.460, 177.000], ["M9", 132.460, 181.000], ["M9", 126.860, 169.000], ["M9", 126.860, 173.000], ["M9", 126.860, 177.000], ["M9", 126.860, 181.000], ["M9", 121.260, 169.000], ["M9", 121.260, 173.000], ["M9", 121.260, 177.000], ["M9", 121.260, 181.000],
  ["M9", 182.860, 169.000], ["M9", 182.860, 173.000], ["M9", 182.860, 177.000], ["M9", 182.860, 181.000], ["M9", 177.260, 169.000], ["M9", 177.260, 173.000], ["M9", 177.260, 177.000], ["M9", 177.260, 181.000], ["M9", 171.660, 169.000], ["M9", 171.660, 173.000], ["M9", 171.660, 177.000], ["M9", 171.660, 181.000],
  ["M9", 227.660, 169.000], ["M9", 227.660, 173.000], ["M9", 227.660, 177.000], ["M9", 227.660, 181.000], ["M9", 222.060, 169.000], ["M9", 222.060, 173.000], ["M9", 222.060, 177.000], ["M9", 222.060, 181.000],
  ["M9", 278.060, 169.000], ["M9", 278.060, 173.000], ["M9", 278.060, 177.000], ["M9", 278.060, 181.000], ["M9", 272.460, 169.000], ["M9", 272.460, 173.000], ["M9", 272.460, 177.000], ["M9", 272.460, 181.000],
  ["M9", 328.460, 169.000], ["M9", 328.460, 173.000], ["M9", 328.460, 177.000], ["M9", 328.460, 181.000], ["M9", 322.860, 169.000], ["M9", 322.860, 173.000], ["M9", 322.860, 177.000], ["M9", 322.860, 181.000], ["M9", 317.260, 169.000], ["M9", 317.260, 173.000], ["M9", 317.260, 177.000], ["M9", 317.260, 181.000],
  ["M9", 378.860, 169.000], ["M9", 378.860, 173.000], ["M9", 378.860, 177.000], ["M9", 378.860, 181.000], ["M9", 373.260, 169.000], ["M9", 373.260, 173.000], ["M9", 373.260, 177.000], ["M9", 373.260, 181.000], ["M9", 367.660, 169.000], ["M9", 367.660, 173.000], ["M9", 367.660, 177.000], ["M9", 367.660, 181.000],
  ["M9", 429.260, 169.000], ["M9", 429.260, 173.000], ["M9", 429.260, 177.000], ["M9", 429.260, 181.000], ["M9", 423.660, 169.000], ["M9", 423.660, 173.000], ["M9", 423.660, 177.000], ["M9", 423.660, 181.000], ["M9", 418.060, 169.000], ["M9", 418.060, 173.000], ["M9", 418.060, 177.000], ["M9", 418.060, 181.000],
  ["M9", 479.660, 169.000], ["M9", 479.660, 173.000], ["M9", 479.660, 177.000], ["M9", 479.660, 181.000], ["M9", 474.060, 169.000], ["M9", 474.060, 173.000], ["M9", 474.060, 177.000], ["M9", 474.060, 181.000], ["M9", 468.460, 169.000], ["M9", 468.460, 173.000], ["M9", 468.460, 177.000], ["M9", 468.460, 181.000],
  ["M9", 31.660, 219.000], ["M9", 31.660, 223.000], ["M9", 31.660, 227.000], ["M9", 31.660, 231.000], ["M9", 26.060, 219.000], ["M9", 26.060, 223.000], ["M9", 26.060, 227.000], ["M9", 26.060, 231.000], ["M9", 20.460, 219.000], ["M9", 20.460, 223.000], ["M9", 20.460, 227.000], ["M9", 20.460, 231.000],
  ["M9", 82.060, 219.000], ["M9", 82.060, 223.000], ["M9", 82.060, 227.000], ["M9", 82.060, 231.000], ["M9", 76.460, 219.000], ["M9", 76.460, 223.000], ["M9", 76.460, 227.000], ["M9", 76.460, 231.000], ["M9", 70.860, 219.000], ["M9", 70.860, 223.000], ["M9", 70.860, 227.000], ["M9", 70.860, 231.000],
  ["M9", 132.460, 219.000], ["M9", 132.460, 223.000], ["M9", 132.460, 227.000], ["M9", 132.460, 231.000], ["M9", 126.860, 219.000], ["M9", 126.860, 223.000], ["M9", 126.860, 227.000], ["M9", 126.860, 231.000], ["M9", 121.260, 219.000], ["M9", 121.260, 223.000], ["M9", 121.260, 227.000], ["M9", 121.260, 231.000],
  ["M9", 182.860, 219.000], ["M9", 182.860, 223.000], ["M9", 182.860, 227.000], ["M9", 182.860, 231.000], ["M9", 177.260, 219.000], ["M9", 177.260, 223.000], ["M9", 177.260, 227.000], ["M9", 177.260, 231.000], ["M9", 171.660, 219.000], ["M9", 171.660, 223.000], ["M9", 171.660, 227.000], ["M9", 171.660, 231.000],
  ["M9", 227.660, 219.000], ["M9", 227.660, 223.000], ["M9", 227.660, 227.000], ["M9", 227.660, 231.000], ["M9", 222.060, 219.000], ["M9", 222.060, 223.000], ["M9", 222.060, 227.000], ["M9", 222.060, 231.000],
  ["M9", 278.060, 219.000], ["M9", 278.060, 223.000], ["M9", 278.060, 227.000], ["M9", 278.060, 231.000], ["M9", 272.460, 219.000], ["M9", 272.460, 223.000], ["M9", 272.460, 227.000], ["M9", 272.460, 231.000],
  ["M9", 328.460, 219.000], ["M9", 328.460, 223.000], ["M9", 328.460, 227.000], ["M9", 328.460, 231.000], ["M9", 322.860, 219.000], ["M9", 322.860, 223.000], ["M9", 322.860, 227.000], ["M9", 322.860, 231.000], ["M9", 317.260, 219.000], ["M9", 317.260, 223.000], ["M9", 317.260, 227.000], ["M9", 317.260, 231.000],
  ["M9", 378.860, 219.000], ["M9", 378.860, 223.000], ["M9", 378.860, 227.000], ["M9", 378.860, 231.000], ["M9", 373.260, 219.000], ["M9", 373.260, 223.000], ["M9", 373.260, 227.000], ["M9", 373.260, 231.000], ["M9", 367.660, 219.000], ["M9", 367.660, 223.000], ["M9", 367.660, 227.000], ["M9", 367.660, 231.000],
  ["M9", 429.260, 219.000], ["M9", 429.260, 223.000], ["M9", 429.260, 227.000], ["M9", 429.260, 231.000], ["M9", 423.660, 219.000], ["M9", 423.660, 223.000], ["M9", 423.660, 227.000], ["M9", 423.660, 231.000], ["M9", 418.060, 219.000], ["M9", 418.060, 223.000], ["M9", 418.060, 227.000], ["M9", 418.060, 231.000],
  ["M9", 479.660, 219.000], ["M9", 479.660, 223.000], ["M9", 479.660, 227.000], ["M9", 479.660, 231.000], ["M9", 474.060, 219.000], ["M9", 474.060, 223.000], ["M9", 474.060, 227.000], ["M9", 474.060, 231.000], ["M9", 468.460, 219.000], ["M9", 468.460, 223.000], ["M9", 468.460, 227.000], ["M9", 468.460, 231.000]
]
sources.VSS = [
  ["M9", 56.860, 44.000], ["M9", 56.860, 48.000], ["M9", 56.860, 52.000], ["M9", 56.860, 56.000], ["M9", 51.260, 44.000], ["M9", 51.260, 48.000], ["M9", 51.260, 52.000], ["M9", 51.260, 56.000], ["M9", 45.660, 44.000], ["M9", 45.660, 48.000], ["M9", 45.660, 52.000], ["M9", 45.660, 56.000],
  ["M9", 107.260, 44.000], ["M9", 107.260, 48.000], ["M9", 107.260, 52.000], ["M9", 107.260, 56.000], ["M9", 101.660, 44.000], ["M9", 101.660, 48.000], ["M9", 101.660, 52.000], ["M9", 101.660, 56.000], ["M9", 96.060, 44.000], ["M9", 96.060, 48.000], ["M9", 96.060, 52.000], ["M9", 96.060, 56.000],
  ["M9", 157.660, 44.000], ["M9", 157.660, 48.000], ["M9", 157.660, 52.000], ["M9", 157.660, 56.000], ["M9", 152.060, 44.000], ["M9", 152.060, 48.000], ["M9", 152.060, 52.000], ["M9", 152.060, 56.000], ["M9", 146.460, 44.000], ["M9", 146.460, 48.000], ["M9", 146.460, 52.000], ["M9", 146.460, 56.000],
  ["M9", 202.460, 44.000], ["M9", 202.460, 48.000], ["M9", 202.460, 52.000], ["M9", 202.460, 56.000], ["M9", 196.860, 44.000], ["M9", 196.860, 48.000], ["M9", 196.860, 52.000], ["M9", 196.860, 56.000],
  ["M9", 252.860, 44.000], ["M9", 252.860, 48.000], ["M9", 252.860, 52.000], ["M9", 252.860, 56.000], ["M9", 247.260, 44.000], ["M9", 247.260, 48.000], ["M9", 247.260, 52.000], ["M9", 247.260, 56.000],
  ["M9", 303.260, 44.000], ["M9", 303.260, 48.000], ["M9", 303.260, 52.000], ["M9", 303.260, 56.000], ["M9", 297.660, 44.000], ["M9", 297.660, 48.000], ["M9", 297.660, 52.000], ["M9", 297.660, 56.000], ["M9", 292.060, 44.000], ["M9", 292.060, 48.000], ["M9", 292.060, 52.000], ["M9", 292.060, 56.000],
  ["M9", 353.660, 44.000], ["M9", 353.660, 48.000], ["M9", 353.660, 52.000], ["M9", 353.660, 56.000], ["M9", 348.060, 44.000], ["M9", 348.060, 48.000], ["M9", 348.060, 52.000], ["M9", 348.060, 56.000], ["M9", 342.460, 44.000], ["M9", 342.460, 48.000], ["M9", 342.460, 52.000], ["M9", 342.460, 56.000],
  ["M9", 404.060, 44.000], ["M9", 404.060, 48.000], ["M9", 404.060, 52.000], ["M9", 404.060, 56.000], ["M9", 398.460, 44.000], ["M9", 398.460, 48.000], ["M9", 398.460, 52.000], ["M9", 398.460, 56.000], ["M9", 392.860, 44.000], ["M9", 392.860, 48.000], ["M9", 392.860, 52.000], ["M9", 392.860, 56.000],
  ["M9", 454.460, 44.000], ["M9", 454.460, 48.000], ["M9", 454.460, 52.000], ["M9", 454.460, 56.000], ["M9", 448.860, 44.000], ["M9", 448.860, 48.000], ["M9", 448.860, 52.000], ["M9", 448.860, 56.000], ["M9", 443.260, 44.000], ["M9", 443.260, 48.000], ["M9", 443.260, 52.000], ["M9", 443.260, 56.000],
  ["M9", 56.860, 94.000], ["M9", 56.860, 98.000], ["M9", 56.860, 102.000], ["M9", 56.860, 106.000], ["M9", 51.260, 94.000], ["M9", 51.260, 98.000], ["M9", 51.260, 102.000], ["M9", 51.260, 106.000], ["M9", 45.660, 94.000], ["M9", 45.660, 98.000], ["M9", 45.660, 102.000], ["M9", 45.660, 106.000],
  ["M9", 107.260, 94.000], ["M9", 107.260, 98.000], ["M9", 107.260, 102.000], ["M9", 107.260, 106.000], ["M9", 101.660, 94.000], ["M9", 101.660, 98.000], ["M9", 101.660, 102.000], ["M9", 101.660, 106.000], ["M9", 96.060, 94.000], ["M9", 96.060, 98.000], ["M9", 96.060, 102.000], ["M9", 96.060, 106.000],
  ["M9", 157.660, 94.000], ["M9", 157.660, 98.000], ["M9", 157.660, 102.000], ["M9", 157.660, 106.000], ["M9", 152.060, 94.000], ["M9", 152.060, 98.000], ["M9", 152.060, 102.000], ["M9", 152.060, 106.000], ["M9", 146.460, 94.000], ["M9", 146.460, 98.000], ["M9", 146.460, 102.000], ["M9", 146.460, 106.000],
  ["M9", 202.460, 94.000], ["M9", 202.460, 98.000], ["M9", 202.460, 102.000], ["M9", 202.460, 106.000], ["M9", 196.860, 94.000], ["M9", 196.860, 98.000], ["M9", 196.860, 102.000], ["M9", 196.860, 106.000],
  ["M9", 252.860, 94.000], ["M9", 252.860, 98.000], ["M9", 252.860, 102.000], ["M9", 252.860, 106.000], ["M9", 247.260, 94.000], ["M9", 247.260, 98.000], ["M9", 247.260, 102.000], ["M9", 247.260, 106.000],
  ["M9", 303.260, 94.000], ["M9", 303.260, 98.000], ["M9", 303.260, 102.000], ["M9", 303.260, 106.000], ["M9", 297.660, 94.000], ["M9", 297.660, 98.000], ["M9", 297.660, 102.000], ["M9", 297.660, 106.000], ["M9", 292.060, 94.000], ["M9", 292.060, 98.000], ["M9", 292.060, 102.000], ["M9", 292.060, 106.000],
  ["M9", 353.660, 94.000], ["M9", 353.660, 98.000], ["M9", 353.660, 102.000], ["M9", 353.660, 106.000], ["M9", 348.060, 94.000], ["M9", 348.060, 98.000], ["M9", 348.060, 102.000], ["M9", 348.060, 106.000], ["M9", 342.460, 94.000], ["M9", 342.460, 98.000], ["M9", 342.460, 102.000], ["M9", 342.460, 106.000],
  ["M9", 404.060, 94.000], ["M9", 404.060, 98.000], ["M9", 404.060, 102.000], ["M9", 404.060, 106.000], ["M9", 398.460, 94.000], ["M9", 398.460, 98.000], ["M9", 398.460, 102.000], ["M9", 398.460, 106.000], ["M9", 392.860, 94.000], ["M9", 392.860, 98.000], ["M9", 392.860, 102.000], ["M9", 392.860, 106.000],
  ["M9", 454.460, 94.000], ["M9", 454.460, 98.000], ["M9", 454.460, 102.000], ["M9", 454.460, 106.000], ["M9", 448.860, 94.000], ["M9", 448.860, 98.000], ["M9", 448.860, 102.000], ["M9", 448.860, 106.000], ["M9", 443.260, 94.000], ["M9", 443.260, 98.000], ["M9", 443.260, 102.000], ["M9", 443.260, 106.000],
  ["M9", 56.860, 144.000], ["M9", 56.860, 148.000], ["M9", 56.860, 152.000], ["M9", 56.860, 156.000], ["M9", 51.260, 144.000], ["M9", 51.260, 148.000], ["M9", 51.260, 152.000], ["M9", 51.260, 156.000], ["M9", 45.660, 144.000], ["M9", 45.660, 148.000], ["M9", 45.660, 152.000], ["M9", 45.660, 156.000],
  ["M9", 107.260, 144.000], ["M9", 107.260, 148.000], ["M9", 107.260, 152.000], ["M9", 107.260, 156.000], ["M9", 101.660, 144.000], ["M9", 101.660, 148.000], ["M9", 101.660, 152.000], ["M9", 101.660, 156.000], ["M9", 96.060, 144.000], ["M9", 96.060, 148.000], ["M9", 96.060, 152.000], ["M9", 96.060, 156.000],
  ["M9", 157.660, 144.000], ["M9", 157.660, 148.000], ["M9", 157.660, 152.000], ["M9", 157.660, 156.000], ["M9", 152.060, 144.000], ["M9", 152.060, 148.000], ["M9", 152.060, 152.000], ["M9", 152.060, 156.000], ["M9", 146.460, 144.000], ["M9", 146.460, 148.000], ["M9", 146.460, 152.000], ["M9", 146.460, 156.000],
  ["M9", 202.460, 144.000], ["M9", 202.460, 148.000], ["M9", 202.460, 152.000], ["M9", 202.460, 156.000], ["M9", 196.860, 144.000], ["M9", 196.860, 148.000], ["M9", 196.860, 152.000], ["M9", 196.860, 156.000],
  ["M9", 252.860, 144.000], ["M9", 252.860, 148.000], ["M9", 252.860, 152.000], ["M9", 252.860, 156.000], ["M9", 247.260, 144.000], ["M9", 247.260, 148.000], ["M9", 247.260, 152.000], ["M9", 247.260, 156.000],
  ["M9", 303.260, 144.000], ["M9", 303.260, 148.000], ["M9", 303.260, 152.000], ["M9", 303.260, 156.000], ["M9", 297.660, 144.000], ["M9", 297.660, 148.000], ["M9", 297.660, 152.000], ["M9", 297.660, 156.000], ["M9", 292.060, 144.000], ["M9", 292.060, 148.000], ["M9", 292.060, 152.000], ["M9", 292.060, 156.000],
  ["M9", 353.660, 144.000], ["M9", 353.660, 148.000], ["M9", 353.660, 152.000], ["M9", 353.660, 156.000], ["M9", 348.060, 144.000], ["M9", 348.060, 148.000], ["M9", 348.060, 152.000], ["M9", 348.060, 156.000], ["M9", 342.460, 144.000], ["M9", 342.460, 148.000], ["M9", 342.460, 152.000], ["M9", 342.460, 156.000],
  ["M9", 404.060, 144.000], ["M9", 404.060, 148.000], ["M9", 404.060, 152.000], ["M9", 404.060, 156.000], ["M9", 398.460, 144.000], ["M9", 398.460, 148.000], ["M9", 398.460, 152.000], ["M9", 398.460, 156.000], ["M9", 392.860, 144.000], ["M9", 392.860, 148.000], ["M9", 392.860, 152.000], ["M9", 392.860, 156.000],
  ["M9", 454.460, 144.000], ["M9", 454.460, 148.000], ["M9", 454.460, 152.000], ["M9", 454.460, 156.000], ["M9", 448.860, 144.000], ["M9", 448.860, 148.000], ["M9", 448.860, 152.000], ["M9", 448.860, 156.000], ["M9", 443.260, 144.000], ["M9", 443.260, 148.000], ["M9", 443.260, 152.000], ["M9", 443.260, 156.000],
  ["M9", 56.860, 194.000], ["M9", 56.860, 198.000], ["M9", 56.860, 202.000], ["M9", 56.860, 206.000], ["M9", 51.260, 194.000], ["M9", 51.260, 198.000], ["M9", 51.260, 202.000], ["M9", 51.260, 206.000], ["M9", 45.660, 194.000], ["M9", 45.660, 198.000], ["M9", 45.660, 202.000], ["M9", 45.660, 206.000],
  ["M9", 107.260, 194.000], ["M9", 107.260, 198.000], ["M9", 107.260, 202.000], ["M9", 107.260, 206.000], ["M9", 101.660, 194.000], ["M9", 101.660, 198.000], ["M9", 101.660, 202.000], ["M9", 101.660, 206.000], ["M9", 96.060, 194.000], ["M9", 96.060, 198.000], ["M9", 96.060, 202.000], ["M9", 96.060, 206.000],
  ["M9", 157.660, 194.000], ["M9", 157.660, 198.000], ["M9", 157.660, 202.000], ["M9", 157.660, 206.000], ["M9", 152.060, 194.000], ["M9", 152.060, 198.000], ["M9", 152.060, 202.000], ["M9", 152.060, 206.000], ["M9", 146.460, 194.000], ["M9", 146.460, 198.000], ["M9", 146.460, 202.000], ["M9", 146.460, 206.000],
  ["M9", 202.460, 194.000], ["M9", 202.460, 198.000], ["M9", 202.460, 202.000], ["M9", 202.460, 206.000], ["M9", 196.860, 194.000], ["M9", 196.860, 198.000], ["M9", 196.860, 202.000], ["M9", 196.860, 206.000],
  ["M9", 252.860, 194.000], ["M9", 252.860, 198.000], ["M9", 252.860, 202.000], ["M9", 252.860, 206.000], ["M9", 247.260, 194.000], ["M9", 247.260, 198.000], ["M9", 247.260, 202.000], ["M9", 247.260, 206.000],
  ["M9", 303.260, 194.000], ["M9", 303.260, 198.000], ["M9", 303.260, 202.000], ["M9", 303.260, 206.000], ["M9", 297.660, 194.000], ["M9", 297.660, 198.000], ["M9", 297.660, 202.000], ["M9", 297.660, 206.000], ["M9", 292.060, 194.000], ["M9", 292.060, 198.000], ["M9", 292.060, 202.000], ["M9", 292.060, 206.000],
  ["M9", 353.660, 194.000], ["M9", 353.660, 198.000], ["M9", 353.660, 202.000], ["M9", 353.660, 206.000], ["M9", 348.060, 194.000], ["M9", 348.060, 198.000], ["M9", 348.060, 202.000], ["M9", 348.060, 206.000], ["M9", 342.460, 194.000], ["M9", 342.460, 198.000], ["M9", 342.460, 202.000], ["M9", 342.460, 206.000],
  ["M9", 404.060, 194.000], ["M9", 404.060, 198.000], ["M9", 404.060, 202.000], ["M9", 404.060, 206.000], ["M9", 398.460, 194.000], ["M9", 398.460, 198.000], ["M9", 398.460, 202.000], ["M9", 398.460, 206.000], ["M9", 392.860, 194.000], ["M9", 392.860, 198.000], ["M9", 392.860, 202.000], ["M9", 392.860, 206.000],
  ["M9", 454.460, 194.000], ["M9", 454.460, 198.000], ["M9", 454.460, 202.000], ["M9", 454.460, 206.000], ["M9", 448.860, 194.000], ["M9", 448.860, 198.000], ["M9", 448.860, 202.000], ["M9", 448.860, 206.000], ["M9", 443.260, 194.000], ["M9", 443.260, 198.000], ["M9", 443.260, 202.000], ["M9", 443.260, 206.000],
  ["M9", 56.860, 244.000], ["M9", 56.860, 248.000], ["M9", 56.860, 252.000], ["M9", 56.860, 256.000], ["M9", 51.260, 244.000], ["M9", 51.260, 248.000], ["M9", 51.260, 252.000], ["M9", 51.260, 256.000], ["M9", 45.660, 244.000], ["M9", 45.660, 248.000], ["M9", 45.660, 252.000], ["M9", 45.660, 256.000],
  ["M9", 107.260, 244.000], ["M9", 107.260, 248.000], ["M9", 107.260, 252.000], ["M9", 107.260, 256.000], ["M9", 101.660, 244.000], ["M9", 101.660, 248.000], ["M9", 101.660, 252.000], ["M9", 101.660, 256.000], ["M9", 96.060, 244.000], ["M9", 96.060, 248.000], ["M9", 96.060, 252.000], ["M9", 96.060, 256.000],
  ["M9", 157.660, 244.000], ["M9", 157.660, 248.000], ["M9", 157.660, 252.000], ["M9", 157.660, 256.000], ["M9", 152.060, 244.000], ["M9", 152.060, 248.000], ["M9", 152.060, 252.000], ["M9", 152.060, 256.000], ["M9", 146.460, 244.000], ["M9", 146.460, 248.000], ["M9", 146.460, 252.000], ["M9", 146.460, 256.000],
  ["M9", 202.460, 244.000], ["M9", 202.460, 248.000], ["M9", 202.460, 252.000], ["M9", 202.460, 256.000], ["M9", 196.860, 244.000], ["M9", 196.860, 248.000], ["M9", 196.860, 252.000], ["M9", 196.860, 256.000],
  ["M9", 252.860, 244.000], ["M9", 252.860, 248.000], ["M9", 252.860, 252.000], ["M9", 252.860, 256.000], ["M9", 247.260, 244.000], ["M9", 247.260, 248.000], ["M9", 247.260, 252.000], ["M9", 247.260, 256.000],
  ["M9", 303.260, 244.000], ["M9", 303.260, 248.000], ["M9", 303.260, 252.000], ["M9", 303.260, 256.000], ["M9", 297.660, 244.000], ["M9", 297.660, 248.000], ["M9", 297.660, 252.000], ["M9", 297.660, 256.000], ["M9", 292.060, 244.000], ["M9", 292.060, 248.000], ["M9", 292.060, 252.000], ["M9", 292.060, 256.000],
  ["M9", 353.660, 244.000], ["M9", 353.660, 248.000], ["M9", 353.660, 252.000], ["M9", 353.660, 256.000], ["M9", 348.060, 244.000], ["M9", 348.060, 248.000], ["M9", 348.060, 252.000], ["M9", 348.060, 256.000], ["M9", 342.460, 244.000], ["M9", 342.460, 248.000], ["M9", 342.460, 252.000], ["M9", 342.460, 256.000],
  ["M9", 404.060, 244.000], ["M9", 404.060, 248.000], ["M9", 404.060, 252.000], ["M9", 404.060, 256.000], ["M9", 398.460, 244.000], ["M9", 398.460, 248.000], ["M9", 398.460, 252.000], ["M9", 398.460, 256.000], ["M9", 392.860, 244.000], ["M9", 392.860, 248.000], ["M9", 392.860, 252.000], ["M9", 392.860, 256.000],
  ["M9", 454.460, 244.000], ["M9", 454.460, 248.000], ["M9", 454.460, 252.000], ["M9", 454.460, 256.000], ["M9", 448.860, 244.000], ["M9", 448.860, 248.000], ["M9", 448.860, 252.000], ["M9", 448.860, 256.000], ["M9", 443.260, 244.000], ["M9", 443.260, 248.000], ["M9", 443.260, 252.000], ["M9", 443.260, 256.000]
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

# Faults of the own checks at the top. Each build step edits a copy of a routed view in build/.
[[fault]]
name = "gray_bit_late"
build = "python3 tests/faults/gray_bit_delay.py"
command = "make gray_report NUM_CORES=2"
says = "FAIL gray_report SS"
needs = ["build/lane/6_final.v", "build/lane/6_final.spef", "build/top/final.v", "build/top/final.spef"]
release = true

[[fault]]
name = "tx_extra_stage"
build = "python3 tests/faults/tx_extra_stage.py"
command = "make tx_latency"
says = "FAIL tx_latency: the lanes differ"
needs = ["build/lane/6_final.v", "build/top/final.v"]
release = true
