Spare cells, the metal-only ECO stage and the transmit window (release 1.3)
===========================================================================

Release 1.3 puts spare cells into both levels, so that a late functional fix can be made on
the metal and via layers alone, and writes the ECO stage that makes such a fix and the check
that it left the base layers alone. It also closes the findings of the review of 1.2: the
transmit window at the top, the global-route overflow over the tree strip, the unproved claim
of review row S22 and the release runs' lock check. The function, the bench and the outlines
are those of 1.2. Every figure below comes from the recorded sign-off runs (``signoff run
--record``) of commit ``3196063`` (lane) and ``9c22fab`` (top), or from the own checks and
``make model_compare`` on the same build, unless the text names another run.

Spares as planned and as placed
-------------------------------

The specification's section "Spare cells and metal-only ECOs" plans islands of 17 spares and a
tie cell. ``flow/spares.tcl`` places them after the first global placement (the lane's
``global_place.tcl``, the top's ``place.tcl``), at the free sites nearest each island's centre,
found by query of the rows, the fixed cells, the macros' halos and the blockages. The counts
below are those of ``spares.txt`` in each build folder, and they match the plan.

=================== ========= ======== =====================================================
cell                lane      top      note
=================== ========= ======== =====================================================
``SDFHx1``          16        16       the top's register, fill and fail islands hold two
``DFFASRHQNx1``     2         2        lane: one on each clock; top: ``clk_core``, ``pclk``
``NAND2x1``         32        24
``NOR2x1``          32        24
``AOI21x1``         16        12
``OAI21x1``         16        12
``AOI22x1``         16        12
``OAI22x1``         16        12
``AO22x1``          32        24       the multiplexers
``XOR2x2``          16        12
``INVx1``           32        24
``INVx3``           16        12
``BUFx2``           16        12
``BUFx4``           16        12
spares              274       210      33.5 and 26.8 um2 with the tie cells
``TIELOx1``         16        12
``TIEHIx1``         2         2
=================== ========= ======== =====================================================

The placement stage reports how far the registers lie from their nearest island. In the lane
the median is 10.9 um, 99% lie within 21.3 um and the farthest 23.1 um away. In the top the
median is 30.8 um, 99% lie within 72.3 um and the farthest 104.4 um away. At about 25 ps and
1.2 ps/um of detour at SS, that costs at most 53 and 150 ps, inside the 5th-percentile slack of
130 and 169 ps (specification). Every final stage checks that each spare kept its master and
place (``spares: all 292 kept their master and place`` in the lane, 224 in the top).

Area, utilization and power
---------------------------

==================================== =============== ===============
figure                               release 1.2     release 1.3
==================================== =============== ===============
lane cell area (sign-off)            4,718.0 um2     4,741.9 um2
lane utilization of routed cells     55.1%           55.4%
lane power, workload, typical        12.642 mW       12.667 mW
top cell area (sign-off)             3,944.2 um2     3,992.4 um2
engine power, workload, typical      262.53 mW       262.86 mW
==================================== =============== ===============

The spares add 33.5 um2 to the lane and 26.8 um2 to the top, and the TX port stage's larger
cells (``SDFHx3`` and ``BUFx4`` in place of ``SDFHx1`` and ``BUFx2``) 2.3 um2 to the lane, while
the lane's other cells came out 11.9 um2 smaller. The top's other cells grew by 21.4 um2, which
was not traced to a unit. The lane stays inside the floorplan check's
utilization band of 55 to 61%, on its unchanged outline and pins. The spare flops' clock pins and
the larger TX registers cost the lane 0.025 mW and the engine 0.33 mW. Both power goals hold
(15.0 and 285.0 mW).

Clocks and the worst paths
--------------------------

====================================== ========================= =========================
figure (own checks)                    SS                        FF
====================================== ========================= =========================
``clk_core`` insertion, worst pin      521.3 ps (454.8 in 1.2)   301.8 ps
``clk_core`` skew over lane registers  31.3 ps (39.0)            23.4 ps
``rx_clk`` insertion, skew             183.5 ps, 16.6 ps         104.1 ps, 9.0 ps
Gray buses, datapath and spread        154.9 ps, 3.0 ps          71.2 ps, 1.7 ps
====================================== ========================= =========================

The worst ``clk_core`` pin is now ``u_regs.wdata``, behind the register file's request gate on
the top's gate branch, at 521.3 ps against 450.4 ps in 1.2, inside the 595 ps limit. The
branch's lower levels lost the double-spaced rule (see `Global route over the tree strip`_),
and the top was placed again around its spares. Which of the two added the 71 ps was not
traced.

The worst paths at sign-off, by class:

========================== ======================================================== ===========
class                      path (sign-off item)                                     slack
========================== ======================================================== ===========
lane setup, SS             ``u_eb.g_entry[9].entry[21]`` to ``u_eb.head[21]``        +35.5 ps
lane hold, FF              ``scan_in[1]`` to ``u_rx_align.port_q[39]`` SI            +7.0 ps
lane transmit outputs      ``tx_data[27]`` setup SS, ``tx_data[30]`` hold FF          +77.6, +26.2 ps
top setup, SS              ``fail_ready`` to ``u_fail_log.queue_count[2]``           +55.1 ps
top outputs, setup SS      ``u_lane0/scan_out[1]`` to ``scan_out[3]``               +22.8 ps
top hold, FF               ``u_fill.port_data[251]`` to ``u_fill.swap_seen[4]`` SI   +14.1 ps
top scan shift, setup SS   ``u_apb.req_addr[2]`` to ``u_regs.addr[2]``              +164.2 ps
========================== ======================================================== ===========

The lane's worst hold is the receive chain's scan input from its port, whose budget starts at
0 ns. It read +13.1 ps in 1.2 and +7.0 ps already on the first build with spares, before the
tree change. At the top the port is driven by the previous chain's logic, and flat timing, which
passes, reads +13.1 ps of hold at FF over the whole engine. The
top's worst output is now a receive scan output, whose setup moves with each top layout; the
transmit outputs follow in the next section.

Transmit window
---------------

At the top's sign-off of 1.2 the transmit outputs met setup by +10.6 ps and hold by +20.0 ps,
against +28.9 and +13.5 ps in 1.1. Reading the routed lane at SS and FF, one corner a session,
showed the cause. The tree builder takes the ``tx_fwd`` gate for one more register and hangs it
on the TX port registers' own leaf, four levels below the port, so both arrive together at the
depth that the gated banks set (about 183 ps at SS). ``tx_fwd`` then leaves 54 ps (SS) and 27 ps
(FF) after the launch, through the ``ICGx1`` (25.5 ps) and its fixed port buffer (28.7 ps), and
the lane's hold repair padded every ``tx_data`` bit to match: 143 hold cells over the 40
outputs, each buying a ps of hold at FF for about 2.5 ps of setup at SS. The record of 1.2 gave
the gate as shallower than the registers, and the layout does not bear that out.

``flow/lane/cts.tcl`` now moves the gate's clock pin up the tree, once the trees are built, to
the latest net from which ``tx_fwd`` still leaves no earlier than the registers' mean arrival,
and gives the 40 TX port registers ``SDFHx3`` with the port buffer cell on every ``tx_data``
pin, held from repair. Three attempts were made, at four threads, and judged at the top's
sign-off (``--only slack``):

========================================= ================ ================
attempt                                   top setup, SS    top hold, FF
========================================= ================ ================
release 1.2                               +10.6 ps         +20.0 ps
gate moved up the tree                    +20.8 ps         +28.9 ps
gate one level higher                     stopped          not run
gate behind a buffer of its own           stopped          not run
gate moved up, and the TX port stage      +35.5 ps         +29.5 ps
release 1.3 build, with the spares        +33.3 ps         +28.9 ps
========================================= ================ ================

The second attempt was stopped at the tree stage, where its 100 um wire on the branch delayed
the registers below it and setup fell by 14 ps. The third left a slew of 114 ps at the gate's
clock pin.

The window is back above 1.1's margins on both sides. In flat timing the lane's models now
read the transmit outputs 17.7 ps (setup) and 17.9 ps (hold) pessimistic at SS, against 17.9
and 23.0 ps in 1.2, so the hold figure is inside the 18 ps that the lane keeps for it again
(review row S23).

Global route over the tree strip
--------------------------------

Release 1.1 ended its global route with 3 gcell edges over the router's adjusted capacity
after the stage's repair. Release 1.2 gave 19 at the first route and 15 after repair, and its
record quoted the first. Both counts are given here. The congestion report puts 10 of the 17
listed gcells in one column at x 198 um over lane 3's read pins, and most of the others on
columns like it: each holds a pair of M5 supply straps with a V2 to V4 stack down to every M2
rail, which leaves 16 to 22 horizontal tracks of a gcell's 26. About 320 nets cross that column
inside the strip (120 on M2, 111 on M4, 90 on M6), and six of them are clock nets. A first route
with every clock net taken out still left 8 edges over, so no change on the clock side alone
can reach zero.

========================================================= ============= =============
trial (4 threads)                                         first route   after repair
========================================================= ============= =============
release 1.2                                               19            15
default rule on the gate branch and the gated trees       19            15
gate branch on M6 and M7                                  19            27
gate branch and gated trees on M6 and M7                  31            28
no non-default rule on any tree (setup -213.5 ps)          17            11
the rule on each tree's root net only (kept)              15            12
the same, the gate branch tapped from the upper trunk     18            13
release 1.3 build (root rule only, with the spares)       5             12
half the strap vias over the strip, on 1.3's build          13            16
========================================================= ============= =============

The count moves by as much as the trials between neighbouring settings: a layer adjustment of
0.24 or 0.26 in place of 0.25 moved the release between 19 and 35. The kept change leaves 12
edges after repair, all with free tracks, against 1.1's 3, so the target of three is not met.
Detailed routing ends with no violation. The next edges would have to come from the supply
vias over the strip or from the 3,537 repair buffers in it, and halving the vias (the last
row) did not help.

Gated units against release 1.1
-------------------------------

Review row S22 said that every gated unit had been proved equal to its 1.1 form, but no
committed target ran such a proof. ``make gating_equivalence`` now does: it takes the 1.1
sources from the repository's history, holds ``scan_en`` at 0, and proves each of the ten
changed units equal to its 1.1 form at full width, from a start of zeros, with the formal
clock gate model and signal correspondence ahead of PDR (``bond``, ``cmp``, ``deskew``,
``eb``, ``fail_log`` and ``prog_bank`` with their SRAMs cut out at the pins, ``fill``,
``lane_regs``, ``regs``, ``seq``). ``lane_regs`` is not equal at its bare ports, because since
1.2 its counter load data keeps the last write between writes, so it is proved equal where the
counters read that data, and a second proof shows that ``cmp`` reads it nowhere else. The lane
and top are compared as text: each is its 1.1 form with the ``scan_en`` connections added (5 and
12) and nothing else, since the proof of the whole lane gave no answer in 900 s. A run on an
open gate (the deskew slot gate's enable at 1) must fail, and does. On the main checkout of ``9c22fab`` (``make -j2 gating_equivalence``, 5.4
minutes) every unit's proof took 1 to 87 s::

   cmp against cmp in build/gating_equiv/cmp: equivalent, as expected, 87 s
   lane_regs_load_view against lane_regs_load_view in build/gating_equiv/lane_regs: equivalent, as expected, 85 s
   rtl/pgen_top.sv against build/gating_equiv/release_1_1/rtl/pgen_top.sv: 12 scan_en connections added, no other change, as expected
   deskew against deskew in build/gating_equiv/deskew_open: not equivalent (counterexample in proof/engine_0/trace.vcd), as expected, 7 s

The proofs start from zeros on both sides and hold ``scan_en`` at 0, and they are on the RTL,
not on netlists.

Trial ECOs
----------

The ECO stage (``flow/eco.tcl``, ``make eco_lane`` and ``make eco_top``) ran one change at
each level on the release build, as ``make eco_trial`` with four threads, in a build folder of
its own. Nothing of the trials is kept as a design. The change files name nets by pins of
registers and of gates that synthesis made, never by a repair net's name, which changes with
every layout.

The lane's change resets SKP_INTERVAL to 32 instead of 46, a change of reset value (class
"reset value changed"). Bits 1 and 2 take a NOR2 of their hold-or-write term and the core reset
in place of their inverter, and bit 3 an AO22 with one pair tied low as an AND of its old D and
the active-low reset. All three spares came from island ``i12``, within 21.4 um. The stage
rerouted 11 nets in 14 s, the router ended with no violation, and the changed paths keep
+27.7 ps (setup SS) and +13.6 ps (hold FF), against +83.0 and +65.2 ps before. Bit 3 is now the
lane's worst setup path.

The top's change adds an IRQ_MASK bit in CTRL[1] that holds ``irq`` low while set (class
"register bit added"). It takes a spare ``SDFHx1`` on ``clk_core`` with an AO22 as its write
multiplexer, a NOR2 for the reset, an INVx1 for the written data and a second AO22 that gates
``irq``'s next state. The first version took the written data from the ``wdata[1]`` flop's own
output, 150 um west of the register file's island. It routed clean and then failed the stage's
timing: the extra 23.8 fF slowed that flop's copies to the lanes to -41.4 ps at SS. The kept
version inverts a buffered copy of ``wdata[1]`` that passes 3 um from the island. Four spares
came from ``registers_west`` within 6 um and the gate from ``channel1``, 120.7 um from the mask
flop. The stage rerouted 12 nets in about 40 s, the router ended with no violation, and the
changed paths keep +299.7 ps of setup at SS (the path into ``irq``, +361.2 before) and at least
+41.2 ps of hold at FF. The whole top's worst slack is unchanged.

============================ =============================== ===============================
check                        lane trial                      top trial
============================ =============================== ===============================
base layers                  PASS (166,658 components)       PASS (578,953 components)
router violations            0                               0
sign-off ``frozen``          PASS (no cell changed)          PASS (no cell changed)
sign-off ``lvs``             PASS                            PASS
sign-off ``drc``             PASS (36 of 102 windows)        PASS (280 of 1,400 windows)
sign-off ``routing``         PASS                            PASS
============================ =============================== ===============================

::

   PASS base_layers pgen_lane: 18 base layers equal by XOR, 15 metal layers not compared, 166658 components placed alike (27 s)
   PASS base_layers pgen_top: 18 base layers equal by XOR, 25 metal layers not compared, 578953 components placed alike (84 s)

The base-layer check was seen to fail on a damaged copy of each level, a standard cell moved by
one site in its DEF and GDS (``tests/faults/base_layers_moved_cell.py``), and on the lane with a
cell given another drive strength, while a copy with an added M3 wire passed.

What the trials needed that the spares did not give: the top's change has no read-back of the
new bit, since no net carries the CTRL read decode alone and building it again would take three
or four more spares. No island stands near the ``irq`` register or the ``wdata`` flops, so the
top's gate needed a 121 um wire, and the written data a spare inverter to avoid loading a flop
150 um away. The lane's bit 3 fix passes hold by only 13.6 ps at FF, because its reset branch is
two buffers from the port, and a later branch would give more margin. The spare flop stays off
the scan chain, as planned, so the new bit is not scanned until it is spliced in.

What was not run
----------------

The trial changes were not simulated, and the RTL was not changed, so sign-off's ``equiv``
and ``rtl`` checks would fail on the trial layouts by design. Only ``drc``, ``lvs``,
``frozen`` and ``routing`` ran on them, with the stage's own timing of the changed paths.
Sign-off's ``drc`` judges a sample of windows, and whether it held the changed wires is not
known. The router's own check covered the whole die.
