# Featherfoil-PGEN

Featherfoil-PGEN is one engine of a SerDes tester pin ASIC in ASAP7 at 1.0625 GHz. It
drives eight PHY lanes with pattern data and checks what comes back, one 40-bit PHY word a
lane a cycle in each direction (42.5 Gb/s a lane). Each lane sends 8b/10b or 128b/130b
from compressed vector programs, recovers its receive clock, crosses into the core clock
through an elastic buffer and is deskewed against the other seven before it is compared.
The lane partition `pgen_lane` is hardened once and placed eight times in the top,
`pgen_top`, which holds sixteen 256x128 program buffers, two 256x64 fail logs, the
register file, the fill and fail streams and the bonding control.

![routed top](runs/pgen_top_placed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the review of the
plan in `doc/design_review.rst`.

## Status

The design is **not signed off**. The lane gives SIGNOFF PASS on its own (run record
`runs/lane_signoff_full.rst`), but the top has open items and so do some of the project's
own checks. Every open item stands in `signoff/pending` with its figure.

RTL freeze is declared at the commit that adds this line. The routed lane holds 25,643
cells in 4,814 um2 of cell area (sign-off run of the lane). Later RTL changes need a reason
from a report, a review or a failing test.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| lane cells (planned) | 26,000 | 25,647 synthesized, `EB_DEPTH` = 12 | lane sign-off, `runs/lane_eb_depth.rst` |
| top's own cells (planned) | 15,000 | about 10,000 synthesized | `runs/top_place_lane_view.rst` |
| lane setup and hold, routed, every mode and corner | >= 0 | +58.0 ps, +3.2 ps | lane sign-off (`runs/signoff.csv`) |
| top setup and hold, routed, through the lane's views | >= 0 | see `runs/runs.csv` | `runs/top_clock_tree.rst` |
| flat timing across the hierarchy, SS and FF, both modes | >= 0 | -5.3 ps setup on `tx_data` (before the lane budget fix) | `runs/own_checks.rst` |
| `lane_gbps` (both benches) | >= 42.5 | 42.51 | lane bench `test=workload,ppm=0`, top bench `test=workload,ppm=mixed` |
| `tx_latency_cycles` | <= 9 | 6 | top bench workload |
| `tx_latency_spread_cycles` | 0 | 0 | top bench workload |
| `clk_core` insertion, skew across lanes | 595 ps, 100 ps | 421 ps, 21 ps | `runs/own_checks.rst` |
| `rx_clk` insertion, skew in a lane | 350 ps, 80 ps | 142 ps, 12 ps | `runs/own_checks.rst` |
| Gray pointer buses, datapath and spread | 470 ps, 120 ps | 151 ps, 11 ps | `runs/gray_skew.rst` |
| SLVT share, each level | 32% | 0% | `runs/own_checks.rst` |
| lane outline and utilization of routed cells | 1:3, 58% | 1:3, 53.1% | lane sign-off |
| channels between lanes | 10 um | 4.9 um | `runs/own_checks.rst` |
| IR drop, lane | 0.5% | 0.32% | lane sign-off |
| lane DRC, LVS, antennas | clean | clean (the kit has no antenna rules) | lane sign-off |

Figures come from the commit that adds this README unless the run record names another.

## Building and testing

    make ci        # the landing checks: this is the test command
    make           # lane: synthesis to GDS, abstract views, pictures, floorplan check
    make top_gds   # top: synthesis to GDS, with the lane's views and GDS
    make signoff   # both levels from a clean checkout, the sign-off command, then own checks
    make own_checks

`make ci` runs the sign-off command's lock, design, bench and mutant checks on the lane
and lock, design and bench on the top, the lane flow through global placement with its stop
checks (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), equivalence of the synthesized lane with its RTL, the early
constraint checks of both levels and both floorplan checks. It took about eight minutes
from a clean clone. The top's mutant check (`make ci_top_mutants`) is not in it yet,
because the top bench does not catch enough mutants (listed in `signoff/pending`). The
build writes into `build/`, which may be a link to a cache folder.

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
