Release 1.4: seven defects of release 1.3 repaired and both levels laid out again
===============================================================================

Release 1.4 repairs seven defects of release 1.3 in the RTL, with a bench test for each that
fails on 1.3 and passes now, and lays out both levels once more with the repaired RTL. The
outlines, the pins and the spare-cell plan are those of 1.3. Review rows S31 to S37 hold the
failing cases.

Repairs
-------

SKP cadence (S31)
   ``tx_sched`` restarted its SKP count at every start and did not count the marker, so the
   line went up to 139 slots (8b/10b, three starts 45 cycles apart) or 64 blocks (128b/130b)
   without a SKP. The count now runs on through starts and counts markers, and every start sends
   a SKP directly ahead of its marker, in both modes. The start's SKP also keeps every lane's
   cadence equal after a start. The first read moves from S + 4 to S + 5 in 8b/10b mode and from
   S + 6..9 to S + 9..12 in 128b/130b mode. On 1.3 the lane bench's line check reported
   ``47 non-SKP words between two SKPs, SKP_INTERVAL 46`` and ``56 data and marker blocks between
   two SKPs, SKP_INTERVAL 32`` (247 words and 104 blocks in the start bursts); now the longest
   stretches are 46 and 32.

One ``BOND_START`` for a setup (S32)
   In 128b/130b mode the marker waits 0 to 3 cycles (w) for the block phase, while the release
   kept its distance from the start. Each lane now measures w from its ``seq_start`` to its
   marker slot and applies the release w cycles after sampling it; its ``bond_ready`` holds the
   judgement from the release to the next start, and the top loads ``BOND_STATUS`` four cycles
   after the release. The first version left a lane late now and then: with the start's SKP
   block directly ahead of the marker and a regular SKP block a block or two before it, the
   elastic buffer's add run at the regular SKP went on while the later gaps arrived and put 7 or
   8 SKP words ahead of the marker (lanes 0xdf late at start 7 of
   ``test=bond_prbs,mode=130,ppm=0,seed=1``). An add run at a SKP word now ends after that set's
   own write gap and one word, which each entry carries from the write side. The top's
   ``bond_prbs`` run finds every lane ready over 6 or 7 values of ``BOND_START`` at 0 ppm (3 on
   1.3), and 12 starts at random cycles at its middle all compare. In 128b/130b mode over seeds 1
   to 6 at 0 ppm, mixed rates and -5,300 ppm, the 36 runs of ``bond_prbs`` and ``restart_prbs``
   pass.

Block lock (S33)
   The one-bit walk is replaced by a search of all 65 even positions at once, with SKP blocks
   carrying their count to the next header. Lock within 150 ``rx_clk`` cycles, derived in the
   specification; the lane bench measured at most 148 (``bench_lock_rx_cycles_max``), against
   2,051 to 4,951 cycles and no lock at all at -4,312 ppm on 1.3. The lane grew by 344
   registers and 2,057 synthesized cells, to 59.7% utilization. Three mutants in the new logic
   survived the first draw; the ``prbs130`` run now sends probes that no even position can read
   as 16 good headers, and the lane must stay unlocked through them, which catches all three.

Restart while expected words are read (S34)
   The sequencer sends a restart mark down the expected-word pipeline, and the comparator drops
   the words ahead of it. On 1.3 the top's ``restart_prbs`` runs failed every word of the second
   run on all eight lanes (507 of 507 in 128b/130b, 508 in 8b/10b).

Expect queue at a depth of 24 (S35)
   A SKP word whose next word is a crossed marker is no add point, and add runs are capped as
   above, so the SKP words that refill the start's SKP and marker gaps come behind the marker.
   That starts the compared stream a few words later in 128b/130b mode, and the first expected
   word is placed two cycles later there (a shift of four left the depth-12 queue at 1 word).
   ``make eb_depths`` (ten ``queue130`` runs) saw the queue at 3 to 10 words (depth 12), 6 to 13
   (depth 16) and 4 to 12 (depth 24), within the bound of 3 to 13; on 1.3 it saw 1 to 8 at
   depth 24. The lane bench's elastic-buffer floor moved from TARGET - 7 to TARGET - 8 with the
   capped runs, the 2 words from the bottom that the specification gives.

Lock status in receive reset (S36) and ``tx_fwd`` opening (S37)
   A reset synchronizer on ``clk_core`` fed by ``rx_rst_n`` clears the lock status. The
   ``tx_fwd`` gate's enable follows ``tx_enable`` one cycle late. On 1.3 the benches read
   ``stat_locked x`` with the receive clock stopped since power-up, ``STATUS 00001001`` 8 cycles
   after the receive reset fell with the clock stopped, and a zero word at every ``tx_fwd``
   opening.

Benches
-------

The sign-off command takes twelve runs a bench at most, so the new checks sit in the existing
runs: the line check and the ``tx_enable`` openings on every lane run, the lock time in every
128b/130b lane run, and at the top ``bond_prbs`` and ``restart_prbs`` in place of the second
``skew_ports`` and ``fail_ports`` runs, with the 8b/10b restart and the idle-lane and clock-stop
phases in ``reset_rx``. The runs taken out stand in ``make bench_extra``, and the depth runs in
``make eb_depths``, outside CI. The lane bench now drives its release w cycles ahead of the lane's
action, as the top does, from the marker it sees on the line. Both benches' runs take longer
than the command's 40 s aim (49 s and 43 s of simulation under its simulator), which it notes
only. A seed sweep of every run (lane seeds 1 to 8 at +300 and -5,300 ppm, top seeds 1 to 5 at
+300, -5,300 ppm and mixed rates) passed but for ``test=skew,skew=7`` at mixed rates, which
fails on 1.3 as well, because that fixed-phase test needs equal rates.

Layout
------

The lane flow closed without change. The top's route ECO missed setup on the lanes' receive
scan outputs in function mode: lane 0's output crossed to ``scan_out[3]`` on the north edge
through a long chain of repair buffers (-90.8 ps before the ECO's setup round), and the round's
design repair buffered the bare wire with small cells for slew alone (-297.9 ps). Six variants
of the round were tried on the routed database:

======================================================= ===========
setup round after the repair buffers come off           worst setup
======================================================= ===========
design repair, then timing repair (1.3)                 -297.9 ps
design repair at 60 um wires, then timing repair        -300.3 ps
no buffers taken off, timing repair only                -90.9 ps
design repair at 100 um wires, then timing repair       -46.7 ps
design repair, timing repair buffering first            -312.3 ps
no buffers taken off, timing repair rebuffering         -90.9 ps
timing repair alone, buffering and sizing               +9.8 ps
======================================================= ===========

The last is kept. The top's global route ended with 10 gcell edges over the adjusted capacity
at the first route and 4 after its repair (5 and 12 in 1.3, 3 in 1.1).

Sign-off
--------

Both levels ran ``signoff run --record`` in one working tree with eight threads: the lane's
layout was built at commit ``d93543a`` (the later commits change no lane input of the layout),
its sign-off ran at ``12bda04``, and the top was built at ``f0cb3af`` and signed off at
``12bda04`` (nothing between them is an input of the top's layout):

==================================== ========================= ===========================
check                                pgen_lane                 pgen_top
==================================== ========================= ===========================
verdict                              SIGNOFF PASS (28 checks)  SIGNOFF PASS (29 checks)
lock (against the locked files)      PASS                      PASS
power (goal)                         12.835 mW (15.0)          264.10 mW (285.0)
die area                             9,134 um2                 133,916 um2 (goal 135,000)
setup, hold (routed, worst mode)     +40.3 ps, +10.2 ps        +13.6 ps, +7.6 ps
transmit outputs, setup SS, hold FF  +64.3 ps, +30.4 ps        +34.8 ps, +29.6 ps
IR drop VDD, VSS                     0.27%, 0.25%              1.00%, 1.62%
mutants, all and control             28 of 30, 19 of 20        27 of 30, 19 of 20
record (``runs/signoff.csv``)        19 figures written        17 figures written
==================================== ========================= ===========================

From the reports::

   pgen_lane  slack setup/func/SS 0.040251 ns, u_eb.g_entry[12].entry[12] to u_eb.after_head[11]
   pgen_lane  slack hold/func/FF 0.01015 ns, scan_in[1] to u_rx_align.port_q[39] (SI)
   pgen_lane  figures bench_lock_rx_cycles_max=148 synth_cells=26026 utilisation_pct=59.7
   pgen_top   slack output_setup/func/SS 0.013561 ns, u_lane3/scan_out[1] to scan_out[9]
   pgen_top   slack hold/func/FF 0.007625 ns, fill_data[199] to u_fill.port_data[199]
   pgen_top   mutants survivors 8, 11, 24, 93 (those of 1.3)

Own checks on the same build: ``ir_sum`` 1.26% (VDD) and 1.87% (VSS) of the 3% budget.

Release runs
------------

A clean clone of commit ``bdc3b84`` (the record above, committed) in ``/work/rel14`` beside the
locked files was built with an empty build folder and an empty ``HOME`` (``make all``, then
``make top_gds``, eight threads). Its lane and top DEFs equal the recorded build's byte for
byte. ``signoff run --release`` then passed on the lane (SIGNOFF PASS, 29 checks, lock and
record 21 of 21 figures as recorded, faults 2 of 2) and on the top (SIGNOFF PASS, 31 checks,
record 19 of 19).

CI (``.ci/run`` from a clean clone with an empty ``HOME``) passed in 12.7 minutes while the top's
sign-off shared the machine, and in 11.7 minutes on ``bdc3b84`` beside the release build. The own checks: flat timing passed in four sessions (setup +12.4 ps
SS, hold +9.3 ps FF), ``clk_core`` 478.6 ps insertion and 30.3 ps skew (SS), ``rx_clk`` 187.5 ps
and 10.7 ps, Gray buses 165.7 ps and 13.7 ps (SS), 75.0 ps and 6.1 ps (FF), transmit latency 6
cycles on every lane, scan flush and four-state checks pass, SLVT 0%.

Not run, or no longer holding
-----------------------------

* ``make gating_equivalence`` holds at release 1.3's commit ``9c22fab`` only: ``pgen_pkg.sv``
  (the depth define), ``cmp``, ``eb``, ``seq``, ``tx_sched``, ``tx_phy``, ``rx_block`` and
  ``pgen_lane`` now differ from their 1.1 forms, and the target stops on the first of them.
* The ECO trial change files (``tests/cases/eco_*.eco``, ``make eco_trial``) name cells of the
  1.3 netlists and run at ``9c22fab`` only; on this build the lane's file stops at its first
  instance (``no instance _25813_``).
* The new lock search was not timed cycle by cycle against the reference model, which mirrors it.
