Release 1.5: one BOND_START for every start and the expect queue at every depth
===============================================================================

Release 1.5 repairs two defects of release 1.4 in the RTL, with bench tests that fail on 1.4
and pass now, and lays out both levels once more with the repaired RTL. The outlines and the
spare-cell plan are those of 1.4; the top's scan ports moved. Review rows S38 to S41 hold the
failing cases.

Repairs
-------

One ``BOND_START`` for every start (S38)
   The release delay w of 1.4 took out the transmit side's wait for the block phase only. The
   marker's time through the elastic buffer followed the fill that the start's SKP and marker
   gaps left in front of it (3 to 5 words at depth 16, 1 to 3 at 12, 11 to 13 at 24), so the
   deskew FIFO's depth at the release moved by several words from start to start, and a start
   that shared an earlier start's marker counted w = 0 although that marker left up to three
   cycles before any own marker could. Now a marker waits at the head of the elastic buffer,
   with SKP words output in its place, until the fill reaches TARGET, so it leaves with TARGET
   words behind it at every start and depth, and no add follows it. The SKP word directly
   ahead of the marker stays no add point: with an add there, a run counted at its first add
   left the fill a word above TARGET's seen level when the marker reached the head, once
   with a read pause in the run, and the marker left two cycles late (``bond_depths`` at
   depth 24, seed 2: ``setup 2, start 3 of 12: BOND_STATUS 1f7``). Traced on lane 3 of that
   run and of two depth-16 runs, a marker now leaves the elastic buffer within a spread of
   about two cycles from its departure over a setup's starts, shared pairs included: the
   marker word's write moved by a cycle, and the time from that write to the marker's exit
   by another. Each lane takes its release delay d from its marker's age at the encoder
   less 5, the least age that any marker of the start can have, from a new marker flag of the
   sequencer: 3 to 6 for a 128b/130b start's own marker, 0 to 5 for one it shares, 1 and 0 in
   8b/10b. The release waits in a six-stage line, and the top loads ``BOND_STATUS`` seven
   cycles after the release (four in 1.4).

   The top's ``bond_prbs`` now makes setups with the odd lanes 2 words later than the even
   ones, 12 starts at random cycles at the middle of the calibrated range, and then pairs of
   starts 1 to 6 cycles apart. On 1.4's RTL the sign-off run failed on a shared pair
   (``setup 3, starts 5 cycles apart: BOND_STATUS 1ef, lanes 10 not ready at the release``),
   and 14 of the 20 runs of ``make bond_depths`` failed: shared pairs at depths 12, 16 and 24
   and random starts at 24 (``setup 2, start 5 of 12: BOND_STATUS 1d7``). The random starts
   at depths 12 and 16 passed on 1.4 in these setups. Now all pass, with ranges of 6 to 8
   values at 0 ppm, 4 to 6 with the skew and 4 to 6 at mixed rates. The lane bench checks the
   edge at which the lane acts in every loopback play; on 1.4 that failed in 9 of its 12
   sign-off runs (``own start with d = 5: the lane acted on the release sampled at edge R =
   2876 at R + 2, not at R + 5``).

Expect queue at every depth (S39)
   With the marker wait, no SKP word follows the marker, and the compares start directly
   behind it in both modes, so the queue no longer depends on the depth. The lane bench's new
   far end varies its SKP block lengths from 8 to 24 bytes while it follows its clock
   (``+skp_vary``). With it, the 16-word queue with 9 words at the first compare moved over 1
   to 14 words at every depth and lost a word in 4 of 600 runs; 10 words reached 15 and 11
   overran. A 24-word queue with 13 at the first compare kept the queue within 4 to 18 words
   over 432 runs, but its routed cells took 64.1% of the lane's rows (own check
   ``lane_outline``, band 55 to 61% around the planned 58%). The queue now holds 20 words,
   with 12 at the first compare in 128b/130b mode: the 193 runs of ``make eb_depths``
   (depths 12, 16 and 24, twelve rates from +300 to -5,300 ppm, steady and varying far ends)
   and 210 more with varying far ends (seeds 5 to 11) kept it within 3 to 17 words. On 1.4's
   RTL every one of the depth runs failed, most on the edge at which the lane acts.
   The lane grew by 583 synthesized cells to 26,609 (sign-off's count) and its routed cells
   and taps take 61.8% of its rows.

SKP word held at the head (S40)
   An add run could end on a SKP word with nothing behind it while the start's marker was
   still crossing; the read then ran the buffer empty, the read side waited for TARGET and the
   marker went two cycles late, so the lane missed its release (depth 12, -4,038 ppm, a
   24-byte SKP block, seed 59 of the varying far end). Such a SKP word now stays at the head
   and is output again while the fill is below LOW. The seen fill then falls to the SKP word
   alone, 1 at depths 12 and 16 and 9 at 24 (TARGET - 9), and no run read the buffer empty;
   the lane bench's floor check moved from TARGET - 8 to TARGET - 9.

Scan outputs and the route ECO (S41)
   With the lane rebuilt, lane 1's receive scan output met its function-mode output delay at
   the top by 0.7 ps, and before that lane 0's missed by 58 ps: the chain ended at an
   elastic-buffer flop at the lane's west edge, 160 um from its output pin, and the top carried
   it 350 um to the one scan port group east of the fill ports. The lane's serpentine now turns
   its last band toward the chain's output pin (368 ps from ``rx_clk`` to the lane pin at the
   slow corner, 400 before), and the top's scan ports stand on both sides of the fill group,
   the top's chains and lanes 0 to 3 to the west and lanes 4 to 7 to the east. The worst
   scan output then had +57 ps before the route ECO's setup round. The worst top path became
   the register file's read decode (+3.7 ps after routing), so the setup round now takes every
   endpoint within its 5 ps margin, which gave +18.3 ps.

Layout
------

Both levels were laid out again from synthesis. The lane's outline, pins and spare islands
are those of 1.4; its scan serpentine ends toward each chain's output pin. The top's scan
ports stand on both sides of the fill group. Global route of the top: 9 gcell edges over the
adjusted capacity at the first route and 9 after its repair (10 and 4 in 1.4); detailed
routing ends with no violation at both levels. The top's route ECO found +28.5 ps before its
setup round, so the round did not run, and repaired hold at both corners.

The lane's routed cells and taps take 61.8% of its rows (59.7% in 1.4), outside the own
check's band of 55 to 61% around the planned 58%, so ``make own_checks`` fails on
``lane_outline``; the die stays at 9,134 um2 under its 9,200 um2 limit.

Sign-off
--------

Both levels ran ``signoff run --record`` in one working tree with eight threads, on the
layouts of commit ``9981a4a`` (the later commits change only documents and records):

==================================== ========================= ===========================
check                                pgen_lane                 pgen_top
==================================== ========================= ===========================
verdict                              SIGNOFF PASS (28 checks)  SIGNOFF PASS (29 checks)
lock (against the locked files)      PASS                      PASS
power (goal)                         12.97 mW (15.0)           265.19 mW (285.0)
die area                             9,134 um2                 133,916 um2 (goal 135,000)
setup, hold (routed, worst mode)     +34.5 ps, +12.4 ps        +30.1 ps, +12.7 ps
transmit outputs, setup SS, hold FF  +55.3 ps, +26.8 ps        +30.1 ps, +16.1 ps
IR drop VDD, VSS                     0.28%, 0.27%              1.13%, 1.66%
mutants, all and control             28 of 30, 19 of 20        27 of 30, 19 of 20
==================================== ========================= ===========================

From the reports::

   pgen_lane  slack setup/func/SS 0.034503 ns, bond_release to u_cmp.diff[31]$_DFF_P_/D
   pgen_lane  slack hold/func/FF 0.012415 ns, u_cmp.g_store[0].record[59]$_DFF_P_/QN to u_cmp.fail_rec_data[60]$_DFFE_PP_/SI
   pgen_lane  figures synth_cells=26609 placed_cells=31544 utilisation_pct=61.8 power_mw=12.970
   pgen_top   slack output_setup/func/SS 0.030103 ns, u_lane1/tx_data[0] to tx_data1[0]
   pgen_top   slack setup/func/SS 0.038432 ns, u_regs.state[1]$_SDFFE_PP0P_/QN to u_regs.ack_rdata[2]$_DFF_P_/D
   pgen_top   slack hold/func/FF 0.012746 ns, pwdata[17] to u_apb.req_wdata[17]$_DFFE_PP_/D
   pgen_top   bench note: the runs took 70 s in all; over 40 s makes gatesim and mutants slow

The own checks pass on that build but for ``lane_outline`` (utilization 61.8%): scan flush of
every chain, four-state outputs, flat timing in four sessions (setup +28.4 ps at SS, hold +12.8
ps at FF), the clock report (``clk_core`` 460.3 ps insertion and 35.6 ps across the lanes at
SS, ``rx_clk`` 189.4 ps and 17.7 ps), the Gray report (164.1 ps and 14.5 ps at SS), SLVT share
0%, IR sums 1.41% and 1.93%, and the bump plan.

Release runs
------------

A clean clone of ``9981a4a`` beside the locked files, with an empty build folder and an empty
``HOME``, built both levels (``make all``, ``make top_gds``), and was then brought to
``3e9b38f``, which adds only documents and records, for the runs. Its DEFs equal the recorded
runs' byte for byte. ``signoff run --release``:

========= ========================= ==========================
level     verdict                   record
========= ========================= ==========================
pgen_lane SIGNOFF PASS, 29 checks   21 of 21 figures within 2%
pgen_top  SIGNOFF PASS, 31 checks   19 of 19 figures within 2%
========= ========================= ==========================

``make ci`` passed from a clean clone of ``3e9b38f`` in 17.3 minutes, beside the release runs.

Not run or not met
------------------

- The random starts with skew at depths 12 and 16 passed on 1.4's RTL in the top bench's
  setups; the bench shows the 1.4 defect through the shared pairs and at depth 24.
- The expect queue's band meets the lane bench's bound of three words from empty and from
  full exactly.
- A lane's marker moves by up to about two words from start to start inside the engine, so
  with 3 words of skew the calibrated range can be 3 values wide.
- ``make gating_equivalence`` and the 1.3 ECO trials run at commit ``9c22fab`` only.
