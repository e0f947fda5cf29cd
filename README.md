# Featherfoil-PGEN

Featherfoil-PGEN is one engine of a SerDes tester pin ASIC in ASAP7 at 1.0625 GHz. It
drives eight PHY lanes with pattern data and checks what comes back, one 40-bit PHY word a
lane a cycle in each direction (42.5 Gb/s a lane). Each lane sends 8b/10b or 128b/130b
from compressed vector programs, recovers its receive clock, crosses into the core clock
through an elastic buffer and is deskewed against the other seven before it is compared.
The lane partition `pgen_lane` is hardened once and placed eight times in the top,
`pgen_top`, which holds sixteen 256x128 program buffers, two 256x64 fail logs, the
register file, the fill and fail streams and the bonding control.

![routed top](runs/pgen_top_routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the review of the
plan in `doc/design_review.rst`.

## Status

Both levels were built from a clean checkout to GDS, and the sign-off command gives SIGNOFF
PASS on each: the lane on its own, then the top with the lane's views, GDS and report
(`runs/closure_second_pass.rst`). The project's own checks pass on the same build: scan
flush, four-state reset, flat timing across the hierarchy, clock and Gray-bus reports, SLVT
share, lane outline and the IR sum of both levels. That meets the specification's definition
of sign-off. Open beside it, in `signoff/pending` and under Known weaknesses below: at
-5,300 ppm the elastic buffer can still run empty in front of a 128b/130b marker at a few
bench seeds (4 of 240), which no committed run shows, and each level leaves one mutant alive.

RTL freeze was declared with the lane at 4,814 um2 of routed cells. The one RTL change since
then, the elastic buffer's add after a marker (review row S5), came from a failing seed sweep
of the lane bench. The routed lane now holds 4,809 um2 of cells on an outline of 54.054 x
162.27 um set from that area at 58%.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| lane cells (planned) | 26,000 | 25,591 synthesized, `EB_DEPTH` = 12 | lane sign-off |
| top's own cells (planned) | 15,000 | 10,866 synthesized | top sign-off |
| lane setup and hold, routed, every mode and corner | >= 0 | +40.2 ps, +3.1 ps | lane sign-off, `runs/signoff.csv` |
| top setup and hold, routed, through the lane's views | >= 0 | +19.6 ps, +12.7 ps | top sign-off, `runs/signoff.csv` |
| flat timing across the hierarchy, SS and FF, both modes | >= 0 | setup +10.1 ps (func SS), hold +13.4 ps (FF) | own checks |
| `lane_gbps` (both benches) | >= 42.5 | 42.51 | lane bench `test=workload,ppm=0`, top bench `test=workload,ppm=mixed` |
| `tx_latency_cycles` | <= 9 | 6 | top bench workload |
| `tx_latency_spread_cycles` | 0 | 0 | top bench workload |
| `clk_core` insertion, skew across lanes | 595 ps, 100 ps | 416.9 ps, 18.7 ps (SS) | own checks |
| `rx_clk` insertion, skew in a lane | 350 ps, 80 ps | 138.4 ps, 5.3 ps (SS) | own checks |
| Gray pointer buses, datapath and spread | 470 ps, 120 ps | 164.0 ps, 21.8 ps (SS) | `runs/gray_skew.rst` |
| SLVT share, each level | 32% | 0% | own checks |
| lane outline and utilization of routed cells | 1:3, 58% | 1:3.002, 58.5% | own checks |
| channels between lanes | 10 um | 4.698 um | own checks |
| IR drop, lane and top, each rail | 0.5% and 2.5% (3% in all) | lane 0.30%, 0.35%; top 1.33%, 1.49%; sum 1.63%, 1.84% (VDD, VSS) | both sign-off runs, own checks |
| DRC, LVS (both levels) | clean | clean at both levels (DRC on the command's sample of windows) | both sign-off runs |
| mutants, coverage, gate-level runs | the command's bars | pass at both levels, one mutant alive at each | both sign-off runs |

"Sign-off" and "own checks" name the clean-checkout run of `runs/closure_second_pass.rst`.

## Building and testing

    make ci        # the landing checks: this is the test command
    make           # lane: synthesis to GDS, abstract views, pictures, floorplan check
    make top_gds   # top: synthesis to GDS with the lane's views and GDS, and the routed ECO
    make signoff   # both levels from a clean checkout, the sign-off command, then own checks
    make own_checks

`make ci` runs the sign-off command's lock, design, bench, mutant and coverage checks on
both levels, the lane flow through global placement with its stop
checks (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), equivalence of the synthesized lane with its RTL, the early
constraint checks of both levels and both floorplan checks. It took about fifteen minutes
from a clean clone. The build writes into `build/`, which may be a link to a cache folder.

The top's flow ends with an ECO on the routed database (`flow/top/route_eco.tcl`): it
extracts the wires, brings each clock branch to the lanes' registers with delay cells and
repairs hold at both corners, routing only the nets that changed.

## Known weaknesses

- At -5,300 ppm in 128b/130b the elastic buffer can run empty in front of a marker when its
  fill rests at LOW after a SKP block (lane bench `test=prbs130,ppm=-5300` at seeds 22, 47,
  93 and 179 of 240). No committed run shows it, and it stands in `signoff/pending`.
- The lane bench's `phases` and `long130` runs fail at a few seeds (3 of 200 and 5 of 200)
  with "no start put the marker at the deskew head in time for the release", the same seeds
  before and after the elastic buffer change. The bench's block-phase targeting, not the
  RTL, is the likely cause, and it is not mended.
- One lane mutant survives (`rtl/rx_repack.sv:146`, bit 1 of the 3-bit `total` stuck at 0 in
  `total >= 3'd4`). That comparison reads only bit 2, so the mutant is equivalent and no test
  can catch it; the sign-off command did not prove it so.
- One top mutant survives (`rtl/apb_slave.sv:95`, bit 2 of `down_count` inverted), which
  changes how long a waiting APB access holds on while the core is in reset. The top bench
  does not catch it, and a test for it is still owed.
- The top's IR figures use bumps at a 50 um pitch for each rail, which is this project's
  assumption for the package, not a given.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS counts. Synthesis, place and route, simulation and
equivalence run through the team's tools, whose versions and command lines are in
`tools/` (see `tools/README.rst`). OpenROAD and KLayout draw the pictures and merge the
GDS, and Verilator runs the scan flush. The PDK is ASAP7 from the installed flow scripts.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pgen_pkg.sv` holds the sizes and formats |
| `tb/` | the lane and top testbenches and the behavioural SRAM models |
| `model/` | reference models in Python and the generators of `tests/cases/` |
| `constraints/` | SDC of both levels, both modes in one file each |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing scripts and the own checks' make rules |
| `scripts/` | the project's own checks and layout stop checks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run records, the run table `runs.csv`, `signoff.csv` and layout pictures |
| `doc/` | specification, interface, integration notes, design review |
| `tools/` | everything that names the team's tools |
