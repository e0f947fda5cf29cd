Release 1.6: the lane's utilization at the planned 58%, and the bonding skew allowance
======================================================================================

Release 1.6 lays out both levels once more to bring the lane's routed utilization back
inside the own check's band around the planned 58%, and corrects what the documents say of
a lane's marker movement and of the lanes' skew allowance. The benches and the synthesized
netlists of both levels are those of release 1.5; ``rtl/pgen_pkg.sv`` differs by a comment
only, and synthesis wrote the same netlists from it. Review rows S42 and S43 hold the cases.

Lane utilization (S42)
----------------------

In release 1.5 the lane's routed cells and taps took 5,352 um2 of 8,662 um2 of rows, 61.8%,
outside the band of 55 to 61% that ``lane_outline`` holds around 58%. The routed netlist held
2,138 hold buffers. Traced through them, 1,563 stood in front of scan inputs, and 1,479 of
those on shift paths from one clock gate's registers to another's (3,367 of the 7,729 chain
links crossed between gates). Such a path's launch and capture clocks share only the tree
above both gates, so the early and late derates on the two branches, with the clock
uncertainty, leave its direct QN-to-SI wire short of the 15 ps hold margin of the repair. Of
the same-gate links, 84 of 4,344 took a buffer.

Two changes, both in the lane's layout scripts:

- ``flow/lane/scan_stitch.tcl`` runs each chain through the flops of one clock gate at a time.
  The flops on the ungated trees form pieces of 26 by 20 um, each a group of its own. Groups
  follow a serpentine over their centres whose last band runs toward ``scan_out``, and inside
  a group the flops follow a serpentine of bands sized to the group's density, from the corner
  nearest the previous flop (the last group toward the output pin). Chain 0 now has 66
  groups, 51 behind clock gates; chain 1 has 26, 17 behind gates. At the clock-tree stage the
  hold repair inserted 553 hold buffers against 1,813 (a trial at seven threads).
- ``flow/lane/settings.tcl`` takes the core margin from 1.08 to 0.54 um. The lane has no
  supply ring, and the top cuts its own rows 1.35 um (y) and 2.16 um (x) away from each lane,
  so the rows can reach closer to the lane's edges: 1,002 sites by 609 rows, 8,897 um2, in the
  same 55.188 by 165.51 um die. The pins keep the span of the 1.08 um margin, so the abstract's
  379 signal pins stand where they stood; the M6 supply straps move and number 31 a rail.

Flow figures of the lane (routed, before sign-off); the built layouts ran at eight threads, the
trial at seven:

================================= ============ ============== ==============
figure                            1.5          chains by gate both
================================= ============ ============== ==============
hold buffers                      2,138        715            655
cells and taps (um2)              5,352        5,248          5,233
utilization of the rows           61.8%        60.6%          58.8%
worst setup, hold (flow, ps)      +29.8, +11.4 +20.8, +12.2   +30.8, +13.2
================================= ============ ============== ==============

The middle column is a trial with the old margin; the last is the built layout. The scan wires
grow the lane's wire length by 3% (161,353 um against 156,480). Hold margins were not lowered:
a trial with the repair's margin at 8 ps instead of 15 took 500 hold buffers at the tree stage
with the old chains, but would have spent the margin that flat timing at the top needs.

Marker movement and skew allowance (S43)
----------------------------------------

The specification and integration notes said that a lane's marker moves by up to 2 words
from one start to the next inside the engine, which left 3 words of the deskew FIFO's 8 for
PHY, channel and far-end skew, without saying where or in what measure the skew counts. The
figures below come from a sweep that is not part of the project's benches and was not run
again here:

- 128b/130b, far ends at 0 ppm with constant delays, markers within a word of each other,
  ``BOND_START`` calibrated as documented and then set to every value from 6 below to 6 above
  the calibrated range, with ten starts at random cycles at each value and ``BOND_STATUS`` read
  after each. A lane's lowest ready value over the starts moved by 3 words in 2 of 18 setups at
  elastic-buffer depth 12 (lanes 7 and 5) and in 1 of 18 at depth 24 (lane 2); at depth 16 it
  moved by at most 2 words, and in 8b/10b mode by none.
- Four lanes 112 bits later than the other four, own delays within 7 bits: the markers' first
  bits 2.86 to 2.88 words apart in serial bit time, 3.3 to 3.8 words apart counted between the
  receive clock edges of the words that hold them. The middle of the calibrated range left a
  lane late in 2 of 72 setups (depth 16: 1 of 12 starts, ``BOND_STATUS`` 0x1FE; depth 24: 9 of
  12 starts, for example 0x155). With 80 bits of delay and own delays within 39 bits (2.0 to
  3.0 words in serial time), every start at the middle was ready in 120 setups.

The documents now give 3 words of movement, and from the 8 depths of the FIFO 3 for that
movement and 2 for skew, leaving a calibrated range of at least 3 values with a word of margin
each way at its middle. The skew counts between the receive clock edges at which the words
that end the lanes' marker blocks reach the ``rx_data`` pins; since each PHY frames its words
on its own, that is 1 word (0.94 ns) in serial bit time. No bench test was added: the top
bench's ``bond_prbs`` setups (odd lanes 2 words later) and ``make bond_depths`` stand as they
were. The comment on ``EXPECT_DEPTH`` in ``rtl/pgen_pkg.sv`` now states the first expected
word's lead as the interface gives it (7 cycles in 8b/10b mode, 12 in 128b/130b mode).

Layout
------

Both levels were laid out again. The lane's scan chains and core margin changed as above. The
top's netlist and scripts are those of 1.5, and it was placed again around the new lane
views. Global route of the top: 4 gcell edges over the adjusted capacity at the first route
and 6 after its repair (9 and 9 in 1.5); detailed routing ends with no violation at both
levels. The top's route ECO found +33.7 ps before its setup round, so the round did not run,
and repaired hold at both corners.

Sign-off
--------

Both levels ran ``signoff run --record`` in one working tree, on the layouts of commit
``8ae7c55`` (the later commits change only documents, a comment and records):

==================================== ========================= ===========================
check                                pgen_lane                 pgen_top
==================================== ========================= ===========================
verdict                              SIGNOFF PASS (28 checks)  SIGNOFF PASS (29 checks)
power (goal)                         12.94 mW (15.0)           264.88 mW (285.0)
die area                             9,134 um2                 133,916 um2 (goal 135,000)
setup, hold (routed, worst mode)     +33.4 ps, +13.4 ps        +40.6 ps, +15.0 ps
transmit outputs, setup SS, hold FF  +81.5 ps, +23.9 ps        +40.6 ps, +20.4 ps
IR drop VDD, VSS                     0.27%, 0.31%              1.00%, 1.75%
mutants, all and control             28 of 30, 19 of 20        27 of 30, 19 of 20
==================================== ========================= ===========================

From the reports::

   pgen_lane  slack setup/func/SS 0.033407 ns, u_eb.g_entry[5].entry[14]$_DFF_P_/QN to u_eb.head[14]$_DFF_P_/D
   pgen_lane  slack hold/func/FF 0.013439 ns, lane_id[2] to u_cmp.g_store[1].record[63]$_DFF_P_/D
   pgen_lane  figures synth_cells=26609 placed_cells=29945 cell_area_um2=5179.3 core_area_um2=8897.0 utilisation_pct=58.8 power_mw=12.944
   pgen_top   slack output_setup/func/SS 0.04062 ns, u_lane4/tx_data[18] to tx_data4[18]
   pgen_top   slack setup/func/SS 0.054549 ns, u_regs.g_lane[6].data[17]$_DFF_P_/QN to u_regs.ack_rdata[17]$_DFF_P_/D
   pgen_top   slack hold/func/FF 0.015007 ns, u_fill.port_data[75]$_DFFE_PP_/QN to u_fill.port_data[115]$_DFFE_PP_/SI
   pgen_top   bench note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow

The own checks pass on that build, ``lane_outline`` included (58.8% of the rows, band 55 to
61%): scan flush of every chain (18 chains, the lanes' 4,995 and 2,764 flops long), four-state
outputs, flat timing in four sessions (setup +30.8 ps at SS, hold +14.2 ps at FF), the clock
report (``clk_core`` 461.6 ps insertion and 26.9 ps across the lanes at SS, ``rx_clk`` 184.7
ps and 17.9 ps), the Gray report (164.9 ps and 11.5 ps at SS), SLVT share 0%, IR sums 1.27%
and 2.06%, the bump plan and the transmit latency (6 cycles on every lane).

Release runs
------------

A clean clone of ``96576b4`` beside the locked files, with an empty build folder and an empty
``HOME``, built both levels (``make all``, ``make top_gds``). Its routed DEFs of both levels
equal the recorded runs' byte for byte; the GDS files differ as files and were not compared
further. ``signoff run --release``:

========= ========================= ==========================
level     verdict                   record
========= ========================= ==========================
pgen_lane SIGNOFF PASS, 29 checks   21 of 21 figures within 2%
pgen_top  SIGNOFF PASS, 31 checks   19 of 19 figures within 2%
========= ========================= ==========================

``make ci`` (through ``.ci/run``) passed from a clean clone of ``96576b4`` in 12.4 minutes,
beside the release build.

Not run or not met
------------------

- The sweep behind S43 is not part of the benches and was not run again; the documents'
  movement and allowance rest on its figures and on the derivation in the specification.
- The expect queue's band still meets the lane bench's bound of three words from empty and
  from full exactly.
- ``make gating_equivalence`` and the 1.3 ECO trials run at commit ``9c22fab`` only.
