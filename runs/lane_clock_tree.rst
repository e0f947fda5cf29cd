Clock trees of the lane
=======================

``make cts`` builds the ``clk_core`` and ``rx_clk`` trees of the placed lane from LVT
buffers (BUFx16f at the root, BUFx4 to BUFx12 below), with clock wires estimated on M5.
After the tree the constraints are read again with ``::clock_tree_built`` set, so that the
north-edge budgets count from the mean arrival of each tree, and setup and hold are repaired
with the slow and the fast libraries loaded together. We targeted an ``rx_clk`` tree of at
most 350 ps with 80 ps of skew and the RX port registers near its mean, about 250 ps of
``clk_core`` insertion, and a ``tx_fwd`` that leaves the tree where the TX port registers do.

First tree
----------

The first tree met none of the ``rx_clk`` and ``tx_fwd`` aims. At the slow corner::

   [INFO CTS-0901]  Latency 143.5 - 172.4 ps, skew 28.9 ps, largest slew at a register 138.6 ps
   tx_data[37] (output)                  348.95  252.12  -96.83 (VIOLATED)
   u_rx_align.port_q[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  219.82  201.23  -18.59 (VIOLATED)

The RX port registers were the latest of their tree: their leaf buffer drove 41 ps of wire
at a slew of 138 ps. ``tx_fwd`` arrived 309 ps after the clock edge against 146 ps at the TX
port registers, because the placer had left the clock gate 36 um up the lane, and the gate
drove its wire to the pin alone.

Causes and fixes
----------------

Every ``rx_clk`` buffer of the first and second trees stood at y = 56.97 um, the top edge of
the PHY region. The region keeps the receive logic in the southern third, but new clock and
repair cells join no group, and the legalizer pushed them out of it, up to 56 um from their
registers. The region has done its work once the cells are placed, so the clock tree step now
removes it before the tree is built.

The floorplan now fixes the ``tx_fwd`` clock gate (``u_tx_phy.u_fwd_gate.u_icg``), with the
port buffer behind it, in the second row right at its pin, and the tree aims at 60 ps of
slew at the register pins (``-max_sink_slew 75``), so that the typical corner stays under
60 ps.

With both, the trees at the slow corner, from the tree builder::

   [INFO CTS-0901]  Latency 155.4 - 166.6 ps, skew 11.2 ps, largest slew at a register 35.0 ps   (clk_core)
   [INFO CTS-0901]  Latency 128.3 - 134.3 ps, skew 6.0 ps, largest slew at a register 34.9 ps    (rx_clk)

Our own reading of each register's arrival (the mean of early and late, as the port budgets
take it) at the slow corner, with placement wires:

=========== ======= ================ ======= =================== ==========================
clock       sinks   latency          mean    port registers      farthest from the mean
=========== ======= ================ ======= =================== ==========================
clk_core    4,654   150.9 - 161.8 ps 154.9   1,726               6.2 ps
rx_clk      2,195   124.5 - 130.1 ps 128.3   41                  0.9 ps
=========== ======= ================ ======= =================== ==========================

Repair behind the tree
----------------------

The north-edge inputs into ``u_seq.input_word_q`` and ``u_regs.write_*`` missed hold by up
to 39 ps, since their minimum input delay of 0 counts from the mean arrival and their own
registers sit a little later. The TX port outputs missed by up to 27 ps at the fast corner,
because ``tx_fwd`` carries the clock gate's delay on top of the register's arrival. Hold
repair pads both.

We compared the ``tx_fwd`` paths in a session with both corners against sessions with one
corner each, since a generated clock's latency can mix corners: the fast corner read
-27.11 ps in both, so the joint repair sees the forwarded clock right here.

The first repair aimed 8 ps past hold. It ended with 4.9 ps after extraction of the routed
lane, so the margin is now 15 ps (see ``lane_route_first.rst``).

======================= ========== ========== ========== ==========
figure                  first      region     repaired,  repaired,
                        tree       removed    8 ps       15 ps
======================= ========== ========== ========== ==========
rx_clk latency (SS)     143-172    128-134    128-134    128-134
rx_clk slew at regs     138.6 ps   34.9 ps    34.9 ps    34.9 ps
clk_core skew (CTS)     4.8 ps     11.2 ps    11.2 ps    11.2 ps
setup WNS               +28.9 ps   +21.7 ps   +31.0 ps   +31.0 ps
hold WNS                -96.8 ps   -39.4 ps   +8.3 ps    +15.0 ps
hold buffers            0          0          454        595
cell area               not read   not read   4,828 um2  4,840 um2
======================= ========== ========== ========== ==========

Setup repair rebuilt 129 cones of logic, which makes the equivalence proof of the layout's
netlist slower.

Final trees
-----------

The final layout (port buffers, 25,661 synthesized cells) built the same trees, by the
tree builder at the slow corner::

   [INFO CTS-0901]  Latency 159.1 - 169.8 ps, skew 10.7 ps, largest slew at a register 35.6 ps   (clk_core)
   [INFO CTS-0901]  Latency 132.9 - 143.0 ps, skew 10.2 ps, largest slew at a register 33.1 ps   (rx_clk)

The sign-off run measured the routed trees with extracted wires, and passed all 16 items of
its clock check:

=================================== ========== ========== ==========
figure                              SS         TT         FF
=================================== ========== ========== ==========
clk_core mean arrival               144.8 ps   106.2 ps   85.1 ps
rx_clk mean arrival                 121.0 ps   88.8 ps    71.1 ps
clk_core port registers off mean    5.5 ps     5.2 ps     5.6 ps
rx_clk port registers off mean      1.2 ps     0.8 ps     0.9 ps
clock slew at registers             not read   25.3 ps    not read
=================================== ========== ========== ==========

Each clock's 2,176 and 41 port registers lie within 5.6 ps of its mean (the limit is 47 ps),
and the skew over the lane is 11.2 ps. The ``clk_core`` insertion in the lane, about 145 ps
at the slow corner, is well under the 250 ps that the top allows for, so the top's trunk
balances to a shorter tree than planned. The ``rx_clk`` tree stays far inside its 350 ps and
80 ps.
