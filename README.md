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

## Release 1.6

Release 1.6 brings the lane's routed utilization back to the planned 58% and corrects the
documents on how far a lane's marker moves and where the lanes' skew is counted.
`runs/release_1_6.rst` is the record.

- Each lane's scan chains run through the flops of one clock gate at a time (the ungated
  flops in pieces of the outline). A shift path between two gates' branches shares only the
  tree above both, and most such paths took a hold buffer. The lane's hold buffers fell from
  2,138 to 655.
- The lane's rows reach to 0.54 um from its edges (1.08 um before): 1,002 sites by 609 rows,
  8,897 um2 of rows in the same 55.188 by 165.51 um die. Its signal pins stand where they
  stood.
- Together the lane's routed cells and taps take 58.8% of its rows (61.8% in 1.5), and the
  own check `lane_outline` passes. Both levels were laid out again. The benches and the
  synthesized netlists of both levels are those of 1.5 (the RTL differs by a comment), and
  the bond release and expect-queue runs at elastic-buffer depths 12, 16 and 24 (`make
  eb_depths`, `make bond_depths`, both in `make ci`) pass.
- A lane's marker moves by up to 3 words from one start to the next inside the engine (3
  seen at depths 12 and 24, 2 at 16, none in 8b/10b mode), so the lanes' skew allowance is 2
  words, counted between the receive clock edges at which the words that end the lanes'
  marker blocks reach the `rx_data` pins, and 1 word (0.94 ns) in serial bit time, since
  each PHY frames its words on its own. The specification and integration notes give these
  figures, and the comment on `EXPECT_DEPTH` gives the first expected word's lead (7 cycles
  in 8b/10b mode, 12 in 128b/130b mode).

No scripts or patches of ECOs or metal changes were left behind by the new layout: the top's
route ECO is a stage of the flow, and the 1.3 trials run at `9c22fab` as before.

Release 1.6 is the build of commit `96576b4`, made from a clean checkout beside the locked
files, on which `signoff run --release` passes at both levels with the lock and the record
compared (lane 29 checks, top 31). Its layout inputs are those of `8ae7c55`, and the clean
build reproduced the recorded runs' DEFs byte for byte. Later commits add only its records.
The own checks pass on the recorded build whose DEFs it reproduced, `lane_outline` included,
so both levels are signed off.

## Release 1.5

Release 1.5 repairs two defects of release 1.4 and lays out both levels again with the
repaired RTL. Each repair has a test in the project's benches that fails on 1.4 and passes
now. `runs/release_1_5.rst` is the record, review rows S38 to S41 hold the failing cases, and
the specification, interface and integration notes give the new behaviour where it changed:

- a marker waits at the head of the elastic buffer until the fill reaches TARGET, so it
  always leaves with TARGET words behind it, and each lane acts on the release d cycles after
  sampling it, d being its marker's delay beyond the earliest cycle that a start allows (0 to
  6 in 128b/130b mode, a start that shares an earlier start's marker included, 0 or 1 in
  8b/10b mode). One `BOND_START`, found once, serves every start with markers within the skew
  allowance (2 words, see release 1.6), at elastic-buffer depths 12, 16 and 24 and for starts that
  share a marker.
  `BOND_STATUS` loads seven cycles after the release;
- no SKP word follows the marker any more, the expect queue holds 20 words (16 before) with
  12 queued at the first compare in 128b/130b mode, and it stays within 3 to 17 words at
  every accepted depth, also with far ends that vary their SKP block lengths from 8 to 24
  bytes;
- a SKP word with nothing behind it stays at the head of the elastic buffer while the fill is
  below LOW, so a start's SKP and marker gaps cannot run the buffer empty ahead of the marker;
- each lane's scan chains end toward their output pins, the top's scan ports stand on both
  sides of the fill group, and the top's route ECO repairs setup within its 5 ps margin.

The first program read after a start with `SKP_INTERVAL` = 1 is at S + 6, where a SKP slot
follows the marker, and the interface states the release relations for every start.

Release 1.5 is the build of commit `3e9b38f`, made from a clean checkout beside the locked
files, on which `signoff run --release` passes at both levels with the lock and the record
compared (lane 29 checks, top 31). Its layout inputs are those of `9981a4a`, where the clean
build was made; it reproduced the recorded runs' DEFs bit for bit. Later commits add only its
records. The own checks passed on it but for `lane_outline` (utilization 61.8%), which
release 1.6 mends.

Release 1.4 (commit `bdc3b84`, `runs/release_1_4.rst`) repaired seven defects of 1.3: the SKP
cadence through starts, the bond release against the block phase, a parallel 128b/130b block
lock within 150 `rx_clk` cycles, the expected words of a restarted program, the lock status in
receive reset and the `tx_fwd` opening.

Release 1.3 (commit `9c22fab`, `runs/release_1_3.rst`, `runs/spare_cells.rst`) put spare cells
into both levels for metal-only ECOs and added the ECO stage and its base-layer check. Its
trial change files (`tests/cases/eco_*.eco`, `make eco_trial`) and `make gating_equivalence`,
which proves the clock-gated units against their release 1.1 form, run at commit `9c22fab`:
they name cells of the 1.3 netlists, and the repaired units no longer equal their 1.1 form.
Both stay in the tree, outside the build and CI.

Release 1.2 (commit `dbe4386`, `runs/release_1_2.rst`) recovered power by clock gating the
held register banks (a lane 12.64 mW, the engine 262.53 mW). Release 1.1 (commit `c26e50d`,
`runs/release_1_1.rst`) placed the top on a smaller outline, 492.048 by 272.16 um (133,916
um2, `runs/top_area_recovery.rst`). Release 1.0.1 (commit `5297195`, `runs/release_1_0_1.rst`)
added port-only bench tests, the first-comma test after a receive reset, the proof of the
register file's surviving mutant and the reference of flat timing's port budgets. Release 1.0
(commit `9c03871`) closed the elastic buffer at its planned 16 words, the seed sweeps of both
benches, the top placed again around the larger lane, and the hand-off views and integration
notes (`runs/closure_third_pass.rst`, `doc/integration.rst`).

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| lane power on its workload, typical corner | at most 15.0 mW | 12.94 mW (12.97 in 1.5) | lane sign-off |
| engine power on its workload, typical corner | at most 285.0 mW | 264.88 mW (265.19 in 1.5), estimate (SRAM models) | top sign-off |
| 128b/130b block lock | 150 `rx_clk` cycles (1,650 in 1.3's specification) | at most 148 measured | lane bench |
| SKP spacing on the line, markers included | `SKP_INTERVAL` | 46 slots (8b/10b), 32 blocks (128b/130b) | lane bench |
| expect queue over a run, elastic-buffer depths 12, 16, 24, far ends that keep or vary their SKP blocks | 3 words from empty and from full (3 to 17 of 20) | 3 to 17 words over 193 runs, and over 210 more with varying far ends | `make eb_depths` |
| `BOND_START` range with every lane ready, 128b/130b, depths 12, 16, 24 | 8 - skew - 3 values, skew counted between the words that end the markers (4 with far ends within a word, 3 with 2 words of skew), every start at its middle ready | 6 to 8 values at 0 ppm, 4 to 6 with the odd lanes 2 words later or at mixed rates; every start ready | top bench `bond_prbs`, `make bond_depths` |
| spare cells, each level | 1 to 2% of the cells, at least 16 flops | lane 274 (1.03% of its 26,609 logic cells, 0.92% of its 29,945 placed cells), 18 flops; top 210 (2.4% of its logic), 18 flops | placement stage, `spares.txt` |
| lane cells (planned) | 26,000 | 26,609 synthesized (26,026 in 1.4) | lane sign-off |
| top's own cells (planned) | 15,000 | 8,773 synthesized | top sign-off |
| lane die area | at most 9,200 um2 | 9,134 um2 (55.188 x 165.51 um) | lane sign-off |
| lane setup and hold, routed, every mode and corner | >= 0 | +33.4 ps (elastic-buffer entry to its head register), +13.4 ps | lane sign-off |
| top die area | at most 135,000 um2 | 133,916 um2 (492.048 x 272.16 um) | top sign-off |
| top setup and hold, routed, through the lane's views | >= 0 | +40.6 ps (`tx_data4[18]` output), +54.5 ps into a register (the register file's read data); hold +15.0 ps | top sign-off |
| transmit outputs at the top (setup SS, hold FF) | 1.1's +28.9 ps and +13.5 ps | +40.6 ps, +20.4 ps | top sign-off |
| flat timing across the hierarchy, SS and FF, both modes | >= 0 | pass in four sessions: setup +30.8 ps (SS), hold +14.2 ps (FF) | own checks |
| elastic buffer fill at the reset levels (seen fill, depth 16) | 1 word from the top; at the bottom no read runs empty | 1 to 10 words over `make eb_depths` (1 is a SKP word that the buffer holds at its head, a margin of 0 words in the specification's measure), 3 to 10 in the lane bench's sign-off runs | `make eb_depths`, lane sign-off |
| `lane_gbps` (both benches) | >= 42.5 | 42.51 | lane and top sign-off |
| `tx_latency_cycles`, spread over the lanes | <= 9, 0 | 6, 0 (top bench and the routed netlists) | top sign-off, own checks |
| `clk_core` insertion, skew across lanes (gated registers included) | 595 ps, 100 ps | 461.6 ps, 26.9 ps (SS) | own checks |
| `rx_clk` insertion, skew in a lane | 350 ps, 80 ps | 184.7 ps, 17.9 ps (SS) | own checks |
| Gray pointer buses, datapath and spread, both corners | 470 ps, 120 ps | 164.9 ps, 11.5 ps (SS); 75.0 ps, 4.9 ps (FF) | own checks, `runs/gray_skew.rst` |
| SLVT share, each level | 32% | 0% | own checks |
| lane outline and utilization of routed cells | 1:3, 58% (band 55 to 61%) | 1:2.999, 58.8% (61.8% in 1.5) | own checks |
| channels between lanes | 10 um | 4.860 um | own checks |
| IR drop, lane and top, each rail | 0.5% and 2.5% (3% in all) | lane 0.27%, 0.31%; top 1.00%, 1.75%; sum 1.27%, 2.06% (VDD, VSS) | sign-off, own checks |
| DRC, LVS (both levels) | clean | clean at both levels (DRC on the command's sample of windows) | sign-off |
| mutants, coverage, gate-level runs | the command's bars | pass at both levels; lane 28 of 30 and 19 of 20 caught, top 27 of 30 and 19 of 20 (survivors in Known weaknesses) | sign-off |

"Sign-off" and "own checks" name the recorded runs of release 1.6 (`runs/release_1_6.rst`).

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
    make eb_depths # the lane's expect-queue runs at elastic-buffer depths 12, 16 and 24 (in CI)
    make bench_extra               # the top bench runs kept out of the sign-off set, outside CI
    make cases     # the bench cases in tests/cases from the models
    make mutant_equivalence        # proof that the top's surviving register-file mutant is equivalent
    make gating_equivalence        # at commit 9c22fab: every clock-gated unit equals its release 1.1 form
    make eco_lane ECO=FILE         # a metal-only ECO of spare cells on the routed lane (eco_top: the top)
    make eco_trial                 # at commit 9c22fab: the trial change of each level, its base-layer check and sign-off's drc, lvs and frozen

`make ci` checks that the committed bench cases match what the models write, runs the
sign-off command's lock, design, bench, mutant and coverage checks on both levels, the
lane flow through global placement with its stop checks (an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), equivalence
of the synthesized lane with its RTL, the early constraint checks of both levels, both
floorplan checks, the mutant equivalence proofs and the elastic-buffer and bonding runs at
depths 12, 16 and 24 (`make eb_depths`, `make bond_depths`). It took 12.4 minutes from a clean
clone of release 1.6's commit `96576b4` while that commit's release build shared the machine. The build writes into `build/`, which may be a link to a cache folder.

The top's flow ends with an ECO on the routed database (`flow/top/route_eco.tcl`): it
extracts the wires, brings each clock branch to the lanes' registers with delay cells,
buffers a path that misses setup again from its bare wire and repairs hold at both corners,
routing only the nets that changed. It fails if any output is driven by a cell other than its
port buffer. `make model_compare` times the lanes' boundary paths flat and on the lane's
timing models, outside the own checks.

## Known weaknesses

- `skew_ports` bonds the lanes at a spread of three words, of the seven that the deskew FIFO
  holds, because the far end holds its delay only to a word and every lane is aimed two
  words clear of the window's edges. The edges themselves are tested by the fixed-phase
  `skew` runs only. A far end that holds its delay to a symbol would allow about five.
- In the stalled phase of `fail_ports` the merge order between lanes is accepted as free,
  because the ports do not show when the lanes' records arrive, and a lane's losses are
  bounded only from above, because the top's losses name no lane. The exact identity
  `FAIL_KEPT` + top `FAIL_LOST` + the lanes' `FAIL_LOST` = failing words is checked.
- Mutants on the clock gates of release 1.2 survive the sign-off command's draw, within its
  bars, because the benches simulate without delays. In the lane, `carry_mid[k]` stuck at 1 in
  a counter gate's enable (`rtl/cmp.sv:326`) keeps the gate open and changes only power, and a
  gate's clock inverted (`rtl/clock_gate.sv:9`, the word-error counter's gate) loads the
  counter's upper parts half a cycle early, which the bench cannot see. At the top a lane copy's
  gate clock inverted (`u_regs.g_copy[3]`) is of the same kind. `!rst_n` stuck at 1 in the
  IRQ enable register's gate (`rtl/regs.sv:334`) is a real weakness of the locked top bench:
  `IRQ_ENABLE` then keeps its value through a core reset, and no test reads it after one. The
  benches are no longer locked, but release 1.4 took on only its seven repairs, so the mutant
  stays a survivor. None is listed in
  `tb/pending`, because the mutant checks pass with them.
- Mutants that survived before 1.2 and are equivalent:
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
  different reference registers. On the worst port path (`fail_ready` into the fail stream's
  port register) they differ by 9.1 ps in 1.2, all of it on the capture side
  (`runs/power_recovery.rst`; 19.4 ps in 1.0.1).
- The lane's timing models are 17.7 ps (setup) and 17.9 ps (hold) more pessimistic than flat
  timing on the transmit outputs at SS, from clock reconvergence pessimism (23.0 ps on hold in
  1.2, review row S23). The top meets these outputs on the models.
- The top's global route leaves 6 gcell edges over the router's adjusted capacity after its
  repair (4 at the first route), against 3 in 1.1, 12 in 1.3, 4 in 1.4 and 9 in 1.5; detailed
  routing closes them with no violation. The router's tightest area was at (181, 173) um in
  1.3, in the tree strip over lane 3, where the edges sat on the M5 supply straps
  (`runs/spare_cells.rst`); where each 1.6 edge sits was not read. Only the tree's root nets keep the double-spaced rule,
  so the lower tree levels have no extra spacing against crosstalk, which no check judges.
- The expect queue's band over `make eb_depths` and 210 more runs, 3 to 17 words, meets the
  lane bench's bound of three words from empty and from full exactly, so a longer sweep may
  find a run that fails that check without losing a word.
- A lane's marker moves by up to 3 words from one start to the next inside the engine, which
  leaves 2 words of skew between the words that end the markers, about 1 word (0.94 ns) in
  serial bit time. In a probe outside the benches (`runs/release_1_6.rst`), markers 2.9 words
  apart in serial time (3.3 to 3.8 words between those words) left a delayed lane late at the middle of the calibrated range in 2 of 72 setups at
  depths 16 and 24. The top bench bonds with 2 words of extra delay on the odd lanes only
  (ranges of 4 to 6 values seen), and its far ends keep their SKP blocks. A far end that lengthens or shortens the SKP block
  directly ahead of a start's marker moves that marker by up to 1.6 words, which counts
  against the PHY and far-end skew budget.
- On 1.4's RTL the new top runs fail through the shared-marker pairs at every depth and through
  the random starts at depth 24; the random starts with skew at depths 12 and 16 passed on 1.4
  in the bench's setups. The 8b/10b pair that shares a marker passes on 1.4 as well, so it
  checks the new release relation, not the 1.4 defect.
- At the bottom of the elastic buffer the margin is 0 words in the specification's measure (a
  seen fill of 1 at depth 16): the fill then is the SKP word that the buffer holds at its head.
  No run read the buffer empty.
- The top's worst setup is on the transmit outputs (+40.6 ps at SS, `tx_data4[18]`) and, inside,
  on the register file's read data (+54.5 ps). The register file's read decode, a wire-bound
  path across the die, was left at +3.7 ps by routing in a 1.5 trial; the route ECO's setup
  round repairs every endpoint within its 5 ps margin, and in 1.6 found +33.7 ps before the
  round, so the round did not run. Every output of the top, the receive scan outputs among
  them, meets its function-mode output delay by at least the +40.6 ps above. The top's worst
  hold is +15.0 ps (FF, a shift path of the fill stream's port register) and the transmit
  outputs' +20.4 ps.
- The lane's spares are 1.03% of its synthesized cells and 0.92% of its placed cells since the
  block-lock search and the larger expect queue; the spare islands were not added to.
- The top bench took 54 s under the sign-off command's simulator in the 1.6 record run (70 s in
  1.5's, 43 s in 1.4's) against its aim of 40 s, which it notes only; gate-level and mutant runs take longer for it. Of the growth,
  the `bond_prbs` run with its skewed setups and shared pairs takes about 12 s (20 s against
  8 s, timed alone under that simulator).
- The lane's lock probes catch the three mutants of the new search at this bench's alignment.
  One of them (`rtl/rx_block.sv:279`) would escape the 20-byte probe if the far end's block phase
  put the SKP header at bit 32 or 38 of the receive word.
- The reference model's copy of the new lock search (`model/rx_model.py`) was not compared
  cycle by cycle with the RTL, since no bench drives it.
- In the top bench the fixed-phase `skew` runs need equal far-end rates: `skew 7` fails at mixed
  rates, as it did in 1.3.
- The ECO trials of 1.3 were not simulated, and only the stage's timing of the changed paths and
  sign-off's `drc`, `lvs`, `frozen` and `routing` ran on them. Sign-off's `drc` judges a sample
  of windows, and whether the sample held the changed wires is not known. The top's trial bit
  cannot be read back, and a spare flop put to use is not scanned until it is spliced into a
  chain.
- `make gating_equivalence` (at commit `9c22fab`) proves the gated units from a start of zeros
  with `scan_en` at 0, on the RTL. The units repaired in 1.4 were not proved against anything. `lane_regs` is equal to its 1.1 form only where the counters read its load data,
  and the level tops are compared as text, not proved.
- The top's IR figures use bumps at a 50 um pitch for each rail, which is this project's
  assumption for the package (see `doc/integration.rst`), not a given.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS counts. Synthesis, place and route, simulation and
equivalence run through the team's tools, whose versions and command lines are in `tools/`
(see `tools/README.rst`). OpenROAD and KLayout draw the pictures and merge the GDS,
Verilator runs the scan flush, Yosys with SymbiYosys proves the mutant equivalence and the
gated units against release 1.1, and KLayout compares the base layers of two builds.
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
