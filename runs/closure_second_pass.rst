Second pass: lane outline, top clock branches, supply mesh and the routed ECO
===========================================================================

The first whole sign-off runs (``runs/lane_signoff_full.rst``, ``runs/top_signoff_full.rst``)
left three items open: the top missed setup by 34.2 ps at func SS, its ground drop was 4.11%
against 2.5%, and the lane's routed cells filled 53.7% of its outline against 58%. Flat timing
and the IR sum failed with them. This pass took each in turn, at both levels, with the flow's
stages and ``signoff run --only`` between layouts, and ended with a whole ``make signoff`` from
a clean checkout (last section).

Lane outline
------------

The routed lane held 4,814 um2 of cells. At 58% that is 8,300 um2 of core, so the outline is
now 961 sites by 593 rows (core 51.894 x 160.11 um, die 54.054 x 162.27 um, 1:3), fixed in
``flow/lane/settings.tcl``. The lane routed on it at 58.5% with no change to its scripts, and
its own sign-off run (``--record``) gave SIGNOFF PASS::

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   figures: ... die_area_um2=8771.3 core_area_um2=8308.7 cell_area_um2=4808.8 ...
            setup_slack_ns=0.040185 hold_slack_ns=0.003087
   SIGNOFF PASS pgen_lane: 27 passed

The placement check's utilization window was written for an outline sized before routing; it
now asks for 58% +-3 routed with up to 8% growth after placement (50.9 to 61.0% placed), and
was seen to fail with a 70% target.

Top setup: one register branch
------------------------------

Each column branch carried the registers that stood over its column, and paths between
columns met up to 93 ps of skew (``u_regs.addr[8]`` to ``u_regs.ack_rdata[3]``, -34.2 ps).
``flow/top/cts.tcl`` now hangs the 2,727 registers on one branch from the H-tree's root, built
by the tree builder under a buffer beside the root, and leaves the columns only their SRAMs::

   clk_core_registers: 2727 sinks, target 394.4 ps, sinks 383.9 ps, 0 delay cells more
   clk_core_column1: 2 sinks, target 395.0 ps, sinks 392.2 ps, 0 delay cells more

A delay cell was counted at 20 ps and gave 34 ps (two took a column from 357 to 424 ps), so
the step is now 34 ps. The top's ``--only slack,ir`` run then passed slack in every mode and
corner: setup +36.9 ps at func SS, hold +8.6 ps at FF.

Flat timing still failed at -31.5 ps (``fail_ready`` to ``u_fail_log.fail_data[1]``). The
clock arrivals of the flat session showed why: on extracted wires the top's registers
averaged 352 ps and the lanes' registers 411 ps, although the tree step had them 10 ps apart.
The register tree came out 32 ps faster than estimated and the lanes' pins 17 ps slower. A new
stage after detailed routing, ``flow/top/route_eco.tcl``, extracts the wires, measures every
branch against its lanes as the tree step does, and puts the missing delay cells in front of
the branch buffer, with every other cell locked and only the touched nets routed again::

   clk_core_registers: 2727 sinks, target 397.5 ps, sinks 352.6 ps on the routed wires, 1 delay cells more
   balance: 6 nets rerouted

The top's registers then averaged 386 ps. The stage repairs hold on the extracted wires at
both corners as well.

Top IR drop: the mesh
---------------------

The ground drop was 3.70% (VDD 2.54%) on the new die. A drop analysis of our own on the routed
top, with the sign-off run's instance power and each group of layers set near zero resistance
in turn, put most of it in the M8 and M9 mesh:

================================ ==========
layers near zero                 VSS drop
================================ ==========
none                             3.64%
M8, M9 and their vias            0.89%
M7 and V7                        1.51%
M5, M6 and their vias            1.58%
M1 to M4                         3.08%
================================ ==========

M8 and M9 allow 2 um at most, so the straps were set closer rather than wider. With 1.8 um
every 6 um the sign-off ``ir`` check read 1.27% on VDD and 1.32% on VSS. The straps are now
1.6 um every 5.6 um for each rail, on which our analysis gave 1.01% and 1.45%; the figure of
the clean run is below.

Global-route repair
-------------------

With the new mesh, the global-route stage ended 554 ps short of setup on the lanes'
configuration bus (``u_regs.cfg_addr[4]`` to ``u_lane7``). Its setup repair had reached
+14 ps, but it protects hold, and on the global routes the H-tree reads about 30 ps slower
than extracted, so hold into the lanes already missed, and the repair was undone whole (the
router's message is in ``tools/README.rst``).

Setup and hold are now repaired in one call there, and hold again on the extracted wires in
the ECO stage. The flow's final timing: setup +12.4 ps, hold +13.4 ps.

Elastic buffer
--------------

A seed sweep of the lane bench found the elastic buffer running empty after 128b/130b marker
blocks (S5 in ``doc/design_review.rst``). The cycle after a marker is now an add point. Failing
seeds, before and after:

============================== ============== ============== ================ ================
run                            seeds 1-40     seeds 1-40     seeds 41-240     seeds 41-240
                               before         after          before           after
============================== ============== ============== ================ ================
phases, 0 ppm                  19             0              84               3 (targeting)
prbs130, -5,300 ppm            3              1              17               3
prbs130, +300 ppm              0              0              5                0
long130, -5,300 ppm            3              0              8                5 (targeting)
============================== ============== ============== ================ ================

"Targeting" is the bench's own message that no start put the marker at the deskew head in
time for the release; it fails at the same seeds before and after. The four prbs130 seeds
that still underflow at -5,300 ppm are listed in ``signoff/pending``.

Clean checkout
--------------

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone of commit 29f611b with an empty
``build/``: synthesis to GDS of both levels, the lane's views, then the sign-off command on the
lane, which gave SIGNOFF PASS with ``record`` passing on the figures recorded earlier. The top's
figures in ``runs/signoff.csv`` were still those of the first pass, so its run was stopped,
the clone was brought to commit 299f864, which records them from a run on the same layout,
and the top's sign-off and the own checks ran again on the clean build. Nothing was rebuilt in
between: the commits in between touch documents, ``runs/`` and the stand-in abstract that only
a top built before its lane reads.

::

   SIGNOFF PASS pgen_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2913 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pgen_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

===================== ================================ ================================
figure                lane                             top
===================== ================================ ================================
setup slack           +40.2 ps (tx_data[34] output)    +19.6 ps (tx_data1[22] output),
                                                       +28.8 ps register to register
hold slack            +3.1 ps                          +12.7 ps
IR drop VDD, VSS      0.30%, 0.35%                     1.33%, 1.49%
cell area             4,809 um2                        3,887 um2 (own cells)
die                   8,771 um2                        148,781 um2 (481.68 x 308.88 um)
power                 17.4 mW                          303.9 mW
mutants               29 of 30, control 20 of 20       30 of 30, control 19 of 20
coverage              99.75% lines, 99.39% branches    lane modules left out, the rest passes
DRC                   36 of 102 windows                304 of 1,519 windows
===================== ================================ ================================

Each level leaves one mutant alive. The lane's (``rtl/rx_repack.sv:146``, bit 1 of a 3-bit
``total`` stuck at 0 in ``total >= 3'd4``) cannot change that comparison, which reads only
bit 2. The top's (``rtl/apb_slave.sv:95``, bit 2 of ``down_count`` inverted) changes how long a
waiting access holds on while the core is in reset before it gives up, and the top bench does
not catch it; a test for it is still owed.

The own checks (``make own_checks``, run by the same clean build) all passed::

   PASS flat_timing: no negative setup or hold slack in 4 sessions (func and scan_shift, SS and FF)
   PASS ir_sum VDD: 1.63% (pgen_lane 0.30% + pgen_top 1.32%; limit 3.0%)
   PASS ir_sum VSS: 1.84% (pgen_lane 0.35% + pgen_top 1.49%; limit 3.0%)
   PASS own checks

========================== ===================================================== ==============
check                      figure                                                limit
========================== ===================================================== ==============
scan_flush                 lane 2 chains, 6,824 flops; top 18 chains, 57,402     every chain
four_state                 lane 11 and top 15 control outputs known after reset  no X
flat_timing, func SS       setup +10.1 ps, hold +38.6 ps                         >= 0
flat_timing, func FF       setup +172.9 ps, hold +13.4 ps                        >= 0
flat_timing, shift SS, FF  setup +49.6 and +256.6 ps, hold +38.6 and +13.4 ps    >= 0
clk_core                   insertion 416.9 ps, skew 18.7 ps over the lanes (SS)  595 ps, 100 ps
rx_clk                     insertion 138.4 ps, skew 5.3 ps in a lane (SS)        350 ps, 80 ps
Gray pointer buses         datapath 164.0 ps, spread 21.8 ps (SS)                470 ps, 120 ps
SLVT share                 0% at both levels                                     32%
lane outline               1:3.002, 58.5% of routed cells and taps               1:3, 55-61%
channels between lanes     4.698 um                                              10 um
IR sum                     VDD 1.63%, VSS 1.84%                                  3% a rail
========================== ===================================================== ==============

The flat sessions count 713 drivers without parasitics, the same in all four; they were not
examined one by one.

What went unchecked
-------------------

The drop analysis above is our own, from the sign-off run's power, and only ranks the layers.
The committed lane bench runs do not include a seed at which the old elastic buffer failed.
DRC ran on the command's sample of windows at each level, not on the whole die.
