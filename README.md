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

## Release 1.1

Release 1.1 is the build of commit `c26e50d`, made from a clean checkout, on which
`signoff run --release` passes at both levels. Later commits add only its records and
documents. The top is placed again on a smaller outline, 492.048 by 272.16 um (133,916 um2,
against 153,047 um2 in 1.0.1), which meets the goal of at most 135,000 um2: the two fail logs
stand one on the other at the west end of the program buffer row, and the band north of the
row is gone. The lane is unchanged. The clean checkout rebuilt its netlist, DEF, parasitics
and views bit for bit, and a GDS of identical geometry.

Closed in this release, with `runs/top_area_recovery.rst` and `runs/release_1_1.rst` as the
records and review rows S16 to S19:

- the new top floorplan, first written into the specification's "Floorplan" section: the
  stack of strips and rows with their heights, the fail logs' place, the buses that left the
  old band and the layers they now run on;
- floorplan, macro and pin scripts that take every size and position from the design, and
  bumps derived again for the new outline (`make top_bumps`, held to the routed DEF by the own
  check `top_bumps_check`);
- every other target held at both levels, each figure against 1.0.1 in the area record;
- the hand-off views, integration notes and pin order for the new outline.

Open: global routing ends with three gcell edges one M2 track over the router's adjusted
capacity, at the foot of the tree strip over lane 3's read pins, where zero was the aim.
Detailed routing closes them with no violation (see Known weaknesses).

Release 1.0.1 (commit `5297195`, `runs/release_1_0_1.rst`) added port-only bench tests, the
first-comma test after a receive reset, the proof of the register file's surviving mutant
and the reference of flat timing's port budgets. Release 1.0 (commit `9c03871`) closed the
elastic buffer at its planned 16 words, the seed sweeps of both benches, the top placed again
around the larger lane, and the hand-off views and integration notes
(`runs/closure_third_pass.rst`, `doc/integration.rst`).

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| lane cells (planned) | 26,000 | 26,443 synthesized at `EB_DEPTH` = 16 | lane sign-off |
| top's own cells (planned) | 15,000 | 11,206 synthesized, every planned unit at full size | top sign-off |
| lane die area | at most 9,200 um2 | 9,134 um2 (55.188 x 165.51 um) | lane sign-off |
| lane setup and hold, routed, every mode and corner | >= 0 | +38.5 ps, +2.4 ps | lane sign-off and release |
| top die area | at most 135,000 um2 | 133,916 um2 (492.048 x 272.16 um) | top release |
| top setup and hold, routed, through the lane's views | >= 0 | +28.9 ps (`tx_data0[22]` output), +41.0 ps into a register (`u_lane7/fail_rec_data[9]` to the fail log); hold +14.6 ps | top release |
| flat timing across the hierarchy, SS and FF, both modes | >= 0 | setup +35.7 ps (func SS), hold +13.5 ps (FF), both inside a lane; worst port path `scan_out[2]` +38.5 ps (+67.7 ps against every register's mean), `fail_ready` +87.6 ps | own checks |
| elastic buffer margin in words (24-byte SKP block, marker gap, above HIGH) | >= 1 each | 2, 2, 1 by derivation; seen fill 3 to 11 over 6,040 sweep runs | specification, `runs/seed_sweep.rst` |
| `lane_gbps` (both benches) | >= 42.5 | 42.51 | lane and top sign-off |
| `tx_latency_cycles`, spread over the lanes | <= 9, 0 | 6, 0 (top bench and the routed netlists) | top sign-off, own checks |
| `clk_core` insertion, skew across lanes | 595 ps, 100 ps | 403.0 ps, 15.8 ps (SS) | own checks |
| `rx_clk` insertion, skew in a lane | 350 ps, 80 ps | 140.6 ps, 6.5 ps (SS) | own checks |
| Gray pointer buses, datapath and spread | 470 ps, 120 ps | 168.5 ps, 10.4 ps (SS) | `runs/gray_skew.rst` |
| SLVT share, each level | 32% | 0% | own checks |
| lane outline and utilization of routed cells | 1:3, 58% | 1:2.999, 58.1% | own checks |
| channels between lanes | 10 um | 4.860 um | own checks |
| IR drop, lane and top, each rail | 0.5% and 2.5% (3% in all) | lane 0.30%, 0.28%; top 1.16%, 1.95%; sum 1.46%, 2.24% (VDD, VSS) | both releases, own checks |
| DRC, LVS (both levels) | clean | clean at both levels (DRC on the command's sample of windows) | both releases |
| mutants, coverage, gate-level runs | the command's bars | pass at both levels; lane 29 of 30 and 20 of 20 caught, top 29 of 30 and 19 of 20 (its two survivors equivalent, one of them proved) | release 1.1 |

"Sign-off", "release" and "own checks" name the clean-checkout runs of release 1.1
(`runs/release_1_1.rst`). The lane's figures are those of its layout since release 1.0,
which the release 1.1 build reproduced.

## Building and testing

    make ci        # the landing checks: this is the test command
    make           # lane: synthesis to GDS, abstract views, pictures, floorplan check
    make top_gds   # top: synthesis to GDS with the lane's views and GDS, and the routed ECO
    make signoff   # both levels from a clean checkout, the sign-off command, then own checks
    make signoff SIGNOFF_FLAGS=--record     # the same, writing runs/signoff.csv
    make own_checks
    make handoff   # the chip's views of both levels into build/handoff
    make pin_order # doc/pin_order.rst from the routed DEFs
    make top_bumps # the top's bump feed points for the IR run, from its routed DEF, into signoff/pgen_top.toml
    make sweep     # every bench test over 240 (lane) or 40 (top) seeds, outside CI
    make cases     # the bench cases in tests/cases from the models
    make mutant_equivalence        # proof that the top's surviving register-file mutant is equivalent

`make ci` checks that the committed bench cases match what the models write, runs the
sign-off command's lock, design, bench, mutant and coverage checks on both levels, the
lane flow through global placement with its stop checks (an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), equivalence
of the synthesized lane with its RTL, the early constraint checks of both levels, both
floorplan checks and the mutant equivalence proofs. It took about 13 minutes from a clean
clone of release 1.1's record commit. The build writes into `build/`, which may be a link to a cache folder.

The top's flow ends with an ECO on the routed database (`flow/top/route_eco.tcl`): it
extracts the wires, brings each clock branch to the lanes' registers with delay cells and
repairs hold at both corners, routing only the nets that changed.

## Known weaknesses

- `skew_ports` bonds the lanes at a spread of three words, of the seven that the deskew FIFO
  holds, because the far end holds its delay only to a word and every lane is aimed two
  words clear of the window's edges. The edges themselves are tested by the fixed-phase
  `skew` runs only. A far end that holds its delay to a symbol would allow about five.
- In the stalled phase of `fail_ports` the merge order between lanes is accepted as free,
  because the ports do not show when the lanes' records arrive, and a lane's losses are
  bounded only from above, because the top's losses name no lane. The exact identity
  `FAIL_KEPT` + top `FAIL_LOST` + the lanes' `FAIL_LOST` = failing words is checked.
- Mutants that survive the sign-off command's draw, within its bars, are equivalent:
  `rtl/rx_repack.sv:146` (bit 1 of `total` stuck at 0 in `total >= 3'd4`, which reads only
  bit 2), `rtl/apb_slave.sv:95` (bit 2 of `down_count` inverted at the register's output,
  from every load the count reads 4, 1, 6, 3, 0, 5, 2, 7 and reaches 7 on the same eighth
  cycle; the `reset_core` check catches the same bit inverted at its input) and
  `rtl/sync_bit.sv:13` in the register file's request synchronizer. The last is proved
  (review row S12) by PDR from a start of zeros. The team's equivalence tool proves the
  lane's half of that proof but gives no answer on the register file's half. The first two
  rest on the reasoning given here.
- The lane bench checks STATUS in mid-run in `fail_lost` only. The read points rely on a
  measured delay of about 11 vectors from the transmit pin to STATUS, kept 16 vectors clear.
- Flat timing and the top's sign-off time port paths on different extractions and against
  different reference registers. Release 1.0.1 measured 19.4 ps between them on the worst
  port path (`runs/release_1_0_1.rst`); for 1.1 no path was compared one to one.
- The top's global route ends with three gcell edges one M2 track over the router's adjusted
  capacity, at the foot of the strip over lane 3's read pins (all with free tracks, tightest
  area 98%); detailed routing closes them with no violation. Seven stacks and keep-outs were
  tried without reaching zero (`runs/top_area_recovery.rst`).
- The top's IR figures use bumps at a 50 um pitch for each rail, which is this project's
  assumption for the package (see `doc/integration.rst`), not a given.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS counts. Synthesis, place and route, simulation and
equivalence run through the team's tools, whose versions and command lines are in `tools/`
(see `tools/README.rst`). OpenROAD and KLayout draw the pictures and merge the GDS,
Verilator runs the scan flush, and Yosys with SymbiYosys proves the mutant equivalence.
The PDK is ASAP7 from the installed flow scripts.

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
