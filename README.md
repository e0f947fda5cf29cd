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
`runs/lane_signoff_full.rst`). The top misses setup at the slow corner by 34 ps and its
ground rail's IR budget, and three of the project's own checks are open with them. Every
open item stands in `signoff/pending` with its figure and cause.

RTL freeze is declared at the commit that adds this line. The routed lane holds 25,643
cells in 4,814 um2 of cell area (sign-off run of the lane). Later RTL changes need a reason
from a report, a review or a failing test.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| lane cells (planned) | 26,000 | 25,647 synthesized, `EB_DEPTH` = 12 | lane sign-off, `runs/lane_eb_depth.rst` |
| top's own cells (planned) | 15,000 | about 10,000 synthesized | `runs/top_place_lane_view.rst` |
| lane setup and hold, routed, every mode and corner | >= 0 | +58.0 ps, +3.2 ps | lane sign-off, `runs/signoff.csv` |
| top setup, routed, through the lane's views | >= 0 | -34.2 ps at func SS (12 endpoints), other modes and corners met | top sign-off, `runs/signoff.csv` |
| top hold, routed | >= 0 | met in every mode and corner | top sign-off |
| placed SS setup, before the clock tree | >= -47 ps (5% of the period) | lane +43.0 ps, top -3.4 ps | `runs/lane_route_first.rst`, `runs/runs.csv` |
| flat timing across the hierarchy, SS and FF, both modes | >= 0 | -48.7 ps setup at func SS, same paths as the top's miss | `runs/own_checks.rst` |
| `lane_gbps` (both benches) | >= 42.5 | 42.51 | lane bench `test=workload,ppm=0`, top bench `test=workload,ppm=mixed` |
| `tx_latency_cycles` | <= 9 | 6 | top bench workload |
| `tx_latency_spread_cycles` | 0 | 0 | top bench workload |
| `clk_core` insertion, skew across lanes | 595 ps, 100 ps | 454 ps, 44 ps (SS) | `runs/own_checks.rst` |
| `rx_clk` insertion, skew in a lane | 350 ps, 80 ps | 137 ps, 7 ps (SS) | `runs/own_checks.rst` |
| Gray pointer buses, datapath and spread | 470 ps, 120 ps | 160 ps, 14 ps (SS) | `runs/gray_skew.rst` |
| SLVT share, each level | 32% | 0% | `runs/own_checks.rst` |
| lane outline and utilization of routed cells | 1:3, 58% | 1:3, 53.7% | lane sign-off |
| channels between lanes | 10 um | 4.9 um | `runs/own_checks.rst` |
| IR drop, lane and top, each rail | 0.5% and 2.5% (3% in all) | lane 0.32%, top VSS 4.11% | both sign-off runs |
| DRC, LVS (both levels) | clean | lane clean, top LVS clean | both sign-off runs |
| mutants, coverage, gate-level runs | the command's bars | pass at both levels | both sign-off runs |

Figures come from the commit that adds this README unless the run record names another.

## Building and testing

    make ci        # the landing checks: this is the test command
    make           # lane: synthesis to GDS, abstract views, pictures, floorplan check
    make top_gds   # top: synthesis to GDS, with the lane's views and GDS
    make signoff   # both levels from a clean checkout, the sign-off command, then own checks
    make own_checks

`make ci` runs the sign-off command's lock, design, bench, mutant and coverage checks on
both levels, the lane flow through global placement with its stop
checks (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), equivalence of the synthesized lane with its RTL, the early
constraint checks of both levels and both floorplan checks. It took about twelve minutes
from a clean clone. The build writes into `build/`, which may be a link to a cache folder.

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
