Featherfoil-PGEN integration notes
==================================

Featherfoil-PGEN is one engine of the tester pin ASIC, and the chip carries four of them for
32 tester channels. Each engine is a top block, ``pgen_top``, with eight copies of one lane
partition, ``pgen_lane``, placed along its south edge, where each lane meets its PHY. The
top block is integrated as a whole, with its own pins on the north, west and south edges.
The ports, registers and cycle relations are in ``interface.rst`` and the function in the
specification.


Lane partition
--------------

The lane is hardened once, from ``designs/pgen_lane.json``, and placed eight times. It has
no parameter, and its lane number arrives on ``lane_id``, which the top ties to a constant
for each instance. Its outline is 55.188 by 165.51 um around a core of 1,002 sites by 609
rows, whose rows reach to 0.54 um from the edges, with the short edge south. It routes on M1
to M6, keeps its signal pins on M5 and presents its supply pins on M6 straps. These sizes, and
the top's below, are those of the routed layouts of release 1.6 (``runs/release_1_6.rst``), in
the sign-off reports of both levels and the top's routed DEF.

The south edge carries the PHY pins, the TX group (``tx_data``, ``tx_fwd``) west of the RX
group (``rx_data``, ``rx_clk``, ``rx_rst_n``), each clock pin in the middle of its group (see
`PHY-edge pin order`_). All other pins are on the north edge and face the lane's program
buffers. The receive domain sits in the southern third of the lane.

The top, 492.048 by 272.16 um, places ``u_lane0`` to ``u_lane7`` in a row along its south
edge, lane 0 west, all in the same orientation (R0), at a pitch of 60.048 um, so 4.86 um apart
and 6.48 um above the south edge. Below them, above a core margin of 2.16 um, a strip of rows
4.32 um high holds the buffers of the PHY ports, and each PHY port sits right under the lane
pin that it reaches. North of the lanes a strip 9.45 um high holds the ``clk_core`` H-tree,
and above it a row 84 um high holds the program buffers and the fail logs. Each lane's two
program buffers stand north of it, centred on the lane in lanes 3 to 7 and 16.6, 8.8 and
1.1 um east of its middle in lanes 0, 1 and 2, which leaves room for the two fail logs at the
west end of the row. The logs stand one on the other, their pins facing the west edge across
an 8.64 um channel. A strip 4.56 um high along the north edge holds the fill ports' logic, and
no logic band lies above the row (see the specification, section "Floorplan"). The top routes
to M7 and keeps M8 and M9 for power.

The top's timing sees the lane through its abstract and Liberty views (see `Partition
abstracts`_). A top built before the lane, as in the landing checks, is placed with a stand-in
abstract made from the lane's ports at the lane's outline, which has no timing.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 42

   * - clock
     - source
     - period
     - tree
   * - ``clk_core``
     - tester timing PLL, north edge middle
     - 0.941 ns
     - trunk and H-tree to equal taps at each lane's pin, 0.595 ns insertion at most (about
       0.30 in the top and 0.25 in the lane), 100 ps skew across all lanes
   * - ``rx_clk0`` to ``rx_clk7``
     - each lane's PHY CDR, south edge
     - 0.9408 ns
     - inside the lane, 0.350 ns insertion at most, 80 ps skew
   * - ``tx_fwd0`` to ``tx_fwd7``
     - ``clk_core`` through each lane's clock gate
     - 0.941 ns
     - forwarded to the PHY, which captures ``tx_data`` with it
   * - ``pclk``
     - APB clock, west edge
     - 10 ns
     - APB slave only

The recovered clocks may run anywhere from +300 to -5,300 ppm of ``clk_core``. They are
asynchronous to ``clk_core``, to ``pclk`` and to each other. ``tx_fwdN`` stops while lane N's
``CTRL.tx_enable`` is 0, and ``scan_en`` holds every gate open. In the scan shift mode every
clock runs at 10 ns from its own port.

``clk_core`` enters at the middle of the north edge and runs down a trunk of three buffers,
placed by the flow, to the root of an H-tree in the strip between the lanes and the program
buffers. Every lane pin sits behind the same wire and the same buffers. In a timing session of
the routed top of release 1.2 with its extracted wires and the lane's models, the pins were
reached 256.5 to 273.4 ps after the ``clk_core`` port at SS (late arrivals). That session was not
repeated on release 1.3, whose trunk and H-tree are the same but for the tree's spacing rule. Each column branch beside a lane's tap carries only
that column's two program buffers, and column 0 also takes both fail logs.
The top's 3,010 ``clk_core`` registers, 16 of them spare flops, hang on two branches from the
H-tree's root. The 722 free registers share the register branch, so that paths between columns see the skew of a single tree, and
the 42 clock gates, with the 2,288 registers behind them, share a gate branch, so that each
gate's own tree starts as early as the register branch's leaves. Every branch is brought to
the lanes' own
registers, first on estimated wires when the tree is built (delay cells of about 34 ps each in
front of the branch buffer) and again on extracted wires by the ECO stage after detailed
routing, which also repairs hold at both corners. The lane's ``rx_clk`` tree is built inside the
lane, with the RX port registers near its mean.

The chip's ``clk_core`` tree ends at the ``clk_core`` pin of each of the four engines, and the
engine adds the insertion below, from that pin to its register clock pins (late arrivals). The
chip should balance its tree to the pins and count this insertion as common to all four
engines. Paths between engines, if the chip adds any, see the spread of the ranges. The
engine's Liberty views carry the insertion of the top's own registers as clock tree path arcs
on ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - registers behind the engine's ``clk_core`` pin
     - SS (ps)
     - FF (ps)
     - count
   * - top registers
     - 361.2 to 461.6
     - 205.7 to 271.2
     - 3,017
   * - SRAM clock pins
     - 396.5 to 424.9
     - 244.0 to 257.6
     - 18
   * - lane registers, all eight lanes
     - 416.7 to 443.6
     - 255.3 to 272.5
     - 40,216

The insertion limit is 0.595 ns and the skew limit across the lanes 100 ps. The registers of
all eight lanes lie within 26.9 ps (SS) and 17.2 ps (FF) of each other, gated registers and
spare flops included. The latest top registers are in the register file (461.6 ps at SS). The
receive clocks reach their registers at most 184.7 ps (SS) and 105.2 ps (FF) after the
``rx_clkN`` pin, with at most 17.9 ps (SS) and 10.8 ps (FF) of skew in a lane. These figures
come from the flat timing sessions func-SS and func-FF of the release 1.6 build
(``runs/release_1_6.rst``), as the own clock report (``make clock_report``) reads them. The SRAMs' clock pin loads come from their typical model,
so the SRAM rows are estimates at SS and FF. Inside the lane alone, the lane's sign-off report
of release 1.2 put the mean arrival at its port registers 173.9 ps (SS) and 100.8 ps (FF) after
its own ``clk_core`` pin, and 156.4 ps and 90.7 ps after ``rx_clk``.

Since release 1.2 both levels clock-gate their held register banks (see the specification,
section "Power"). Every gate opens while ``scan_en`` is high. The gates make the lane's trees
deeper than in 1.1 (``clk_core`` 114.9 to 132.1 ps at the smallest slew and SS in 1.1, 136.5 to
166.5 ps now), and the lane's Liberty views carry the gated registers in their clock tree path
arcs like every other register.


Resets
------

Each domain has its own active-low reset, ``rst_core_n`` for ``clk_core``, ``presetn`` for
``pclk`` and ``rx_rst_n0`` to ``rx_rst_n7`` for the receive sides. Each may be asserted
asynchronously at any time and is released through a synchronizer inside the block, so the
chip's reset controller needs no clock relation with them. The design needs no release order
between domains, and each reset alone is safe in mid-traffic.

We suggest this order at power-up:

1. Assert all resets.
2. Release ``rst_core_n`` once ``clk_core`` runs. The top and all lanes leave reset in the
   same cycle.
3. Release ``rx_rst_nN`` once lane N's CDR has locked, since ``rx_clkN`` must be clean while the
   receive side runs. A lane whose CDR loses lock should be put back into receive reset.
4. Release ``presetn``. APB accesses complete with ``pslverr`` until the APB side sees the core
   out of reset, which takes a few ``pclk`` cycles, so software should first read ``ID`` until it
   answers.

A core reset also returns every lane register to its reset value, so the transmitters and
receivers must be set up again after it.


Port budgets
------------

Budgets count from the mean arrival of the clock at the block's port registers. This is the
sign-off command's convention, and it matters at the top, whose output flops sit on the
balanced ``clk_core`` tree about 0.38 ns (SS) and 0.22 ns (FF) after the clock port (382.2 ps
and 224.7 ps, the mean over its 331 port registers in the top's sign-off report of the
clean-checkout build of release 1.3, ``runs/release_1_3.rst``). The chip must therefore time the
paths to and from these ports against that mean arrival, not against the clock pin, with the
PHY ports as the exception.

.. list-table::
   :header-rows: 1
   :widths: 30 12 28 30

   * - ports
     - edge
     - budget (ns)
     - counted from
   * - ``fill_valid``, ``fill_ready``, ``fill_data``, ``fill_last``
     - north
     - 0.425 in and out
     - ``clk_core`` at the port registers
   * - ``fail_valid``, ``fail_ready``, ``fail_data``, ``global_start``
     - west
     - 0.395 in and out
     - ``clk_core`` at the port registers
   * - APB ports and ``irq``
     - west
     - 4.0 in and out
     - ``pclk`` at the port registers
   * - ``rx_dataN``
     - south
     - 0.200 min, 0.612 max
     - ``rx_clkN`` at the pin
   * - ``tx_dataN``
     - south
     - -0.040 min, 0.612 max
     - ``tx_fwdN`` at the pin
   * - ``scan_in``, ``scan_out``
     - north
     - 4.0 in scan shift, 0.300 in func
     - the chain's clock at the port registers

The PHY pins see a 5 fF load and a ``BUFx4``-sized driver, and every other port 10 fF. The
resets are asynchronous and have no budget. ``scan_en`` is a constant of each mode (0 in func,
1 in scan shift) and has none either. The east edge carries no pins. The SDC of each mode
in the hand-off views gives every budget with the register that it counts from.


What the PHY must provide
-------------------------

For each lane the PHY gives a recovered clock and a 40-bit receive word a cycle, bit 0 the
first bit received, which changes between 0.200 and 0.612 ns after each ``rx_clkN`` edge at
the pin. It captures ``tx_dataN``, bit 0 sent first, with ``tx_fwdN`` and needs 0.612 ns of
setup and 0.040 ns of hold at the pin, so the engine changes ``tx_dataN`` between 0.040 and
0.329 ns after each ``tx_fwdN`` edge. It holds ``rx_rst_nN`` low while its CDR is not locked.
Lane alignment, 8b/10b and 128b/130b coding are all done in the engine, so the PHY only
serializes and deserializes. Its pins face the engine's in the order given under `PHY-edge pin
order`_, and in scan test it must let the chip drive ``rx_clkN`` with the shift clock.

The link partner at the far end decides what can be compared.

* For vector compare it loops the tester's words back and follows its own clock by adding
  or dropping SKP in the link's unit. That is single K28.0 symbols of a SKP set in 8b/10b (a
  received set holds COM and one to five K28.0) and groups of four 0xAA bytes of a SKP block
  in 128b/130b (8 to 24 bytes).
* For the PRBS31 check it sends a marker and then its own PRBS31 (1 + x^28 + x^31) in the
  lane's word format, with its own SKP ordered sets. In 8b/10b mode a word carries 32
  sequence bits in its four data bytes, and the SKP sets also give the commas that the
  receiver locks and frames on.
* The markers of the eight lanes must reach the engine within 7 words of each other, the
  deskew FIFO's window. Skew between markers counts here between the receive clock edges at
  which the words that end the lanes' marker blocks reach the ``rx_data`` pins. A lane's
  marker moves by up to 3 words from one start to the next inside the engine, which leaves
  2 words (1.9 ns) of that skew for PHY, channel and far end, with a word of margin on each
  side of the calibrated ``BOND_START``. Each PHY frames its words on its own, so markers
  that lie s apart in serial bit time reach the pins in words up to one word further apart:
  in serial bit time the allowance is 1 word (0.94 ns).


PHY-edge pin order
------------------

Each lane's PHY pins stand in one row on M5 along its south edge, and the top repeats that row
once for every lane on its own south edge. The lane flow places the lane's pins, and the top
flow puts each PHY port of the top at the x position of the lane pin that it reaches, so the
two rows match pin for pin. A port of the top carries its lane's number, for example
``tx_data3[7]`` reaches ``tx_data[7]`` of ``u_lane3``. The lanes are all placed R0 at a pitch
of 60.048 um, so every lane's row is the same, shifted by that pitch.

The lane flow builds the row from two groups of pins, each spread evenly over its half of the
edge and snapped to the M5 tracks (0.576 to 0.672 um apart):

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - group
     - pins, west to east
     - span from the lane's west edge
   * - TX
     - ``tx_data[0]`` to ``tx_data[19]``, ``tx_fwd``, ``tx_data[20]`` to ``tx_data[39]``
     - 1.08 um to 0.5 um short of the middle
   * - RX
     - ``rx_rst_n``, ``rx_data[0]`` to ``rx_data[19]``, ``rx_clk``, ``rx_data[20]`` to
       ``rx_data[39]``
     - 0.5 um past the middle to 1.08 um short of the east edge

What the PHY needs to know about this order:

* The TX group lies west of the RX group and the two never interleave, so the PHY's transmit
  and receive pins can be kept apart in the same way. The lane's transmit column lies under
  the west half of the lane (its program read pins face it on the north edge), so ``tx_data``
  leaves the lane close to the logic that drives it.
* Each clock pin stands in the middle of its data bits, ``tx_fwd`` between ``tx_data[19]`` and
  ``tx_data[20]`` and ``rx_clk`` between ``rx_data[19]`` and ``rx_data[20]``. No data pin is
  more than 12.8 um from its clock pin, and the PHY keeps its clock and data wires matched most
  easily by running its clock from the middle of the group too. ``rx_rst_n`` takes the west end
  of the RX group, so ``rx_clk`` has 21 pins west of it and 20 east.
* Bit 0 is the westmost pin of its bus and the index rises to the east. Bit 0 is the first bit
  sent or received.

The table below is written from the routed DEFs by ``scripts/pin_order.py`` (``make
pin_order``), so it follows the layout when the flow changes.

.. include:: pin_order.rst


Scan
----

The engine has 18 scan chains, each on a single clock, shifted together with ``scan_en`` at 1.
Chain k enters at ``scan_in[k]`` and leaves at ``scan_out[k]``, all on the north edge. The top's
layout flow stitches its own registers into chains 0 and 1, and each lane brings two chains
of its own through its ``scan_in`` and ``scan_out`` pins. Synchronizer flops keep their
asynchronous clear, have no scan twin and stay out of the chains.

.. list-table::
   :header-rows: 1
   :widths: 14 40 20 26

   * - chain
     - registers
     - shift clock
     - length (flops)
   * - 0
     - the top's ``clk_core`` registers
     - ``clk_core``
     - 2,997
   * - 1
     - the top's ``pclk`` registers
     - ``pclk``
     - 87
   * - 2 + 2L
     - lane L's ``clk_core`` registers (L = 0 to 7)
     - ``clk_core``
     - 4,995
   * - 3 + 2L
     - lane L's receive registers
     - ``rx_clkL``
     - 2,764

Every scan flop has only an inverting output, so a chain of an odd length inverts and a pattern
shifted in comes out complemented after as many shifts as the chain is long. Only the lanes'
receive chains hold an even number of flops and pass the pattern unchanged. The longest chains
take 4,995 shifts, which is 49.95 us at the shift period of 10 ns that the scan shift mode
times every clock at. The shift clocks enter at their own ports,
so in test the chip must drive ``rx_clk0`` to ``rx_clk7`` with the shift clock as well, which
the PHY normally drives from its CDRs. ``tx_fwdN`` runs during shift, because ``scan_en`` holds
every lane's clock gate open. The lengths come from the own scan flush check (``make
scan_flush``, ``scripts/scan_flush.py``), which traced every chain in the routed netlists of the
release 1.6 build and shifted 256 bits through each without error. Inside a lane each chain
runs through the flops of one clock gate at a time, so that few shift paths cross between
gated branches of the tree. The spare flops stand on no
chain (see `Spare cells and metal-only ECOs`_).


Spare cells and metal-only ECOs
-------------------------------

Both levels carry spare cells for late functional fixes on the metal and via layers alone.
They stand in islands of 17 cells with one tie cell, all RVT: an ``SDFHx1``, two ``NAND2x1``,
two ``NOR2x1``, an ``AOI21x1``, an ``OAI21x1``, an ``AOI22x1``, an ``OAI22x1``, two ``AO22x1``
(the kit has no multiplexer cell), an ``XOR2x2``, two ``INVx1``, an ``INVx3``, a ``BUFx2`` and
a ``BUFx4``, with a ``TIELOx1``.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 56

   * - level
     - islands
     - spares (flops)
     - where
   * - lane
     - 16
     - 274 (18)
     - two columns and eight rows over the core, 26.5 by 20.4 um apart. The four southern
       islands clock their flop on ``rx_clk``, the rest on ``clk_core``. Two islands add a
       ``DFFASRHQNx1`` (one on each clock)
   * - top
     - 12
     - 210 (18)
     - one in each buffer pair's channel at the buffer row's mid-height, two at the buffer
       row's south edge beside the register file (a second ``SDFHx1`` each, and a
       ``DFFASRHQNx1`` in the western one), one in the north strip over the fill staging and
       one in the west channel beside the fail stream and the APB side (its second flop and
       a ``DFFASRHQNx1`` on ``pclk``)

Each lane copy in the top holds its own 274. A script finds the spares by name:
``spare_<island>_<cell>_<n>`` (for example ``spare_i03_NAND2x1_1`` or
``spare_channel4_AO22x1_0``), with the tie cells ``spare_<island>_TIELOx1_0`` and
``spare_<island>_TIEHIx1_0`` and their nets ``spare_<island>_low`` and ``spare_<island>_high``.
Every spare input is on its island's tie net, the asynchronous flops' set and reset on the high
one, and every output is open. All spares are placed ``FIXED``, and all but the flops are
dont-touch. Each flow writes ``spares.txt`` (every spare's master and place) into its build
folder, and its final stage fails if a spare moved or changed cell.

The spare flops hang on their clock trees as balanced sinks, so using one needs no clock
wire. They are on no scan chain, so the chain lengths in `Scan`_ are unchanged. A flop that a
fix puts to use can be spliced into its domain's chain on metal, since its scan input and
enable are tied like any other input.

A fix is written as a change file that names the spares it needs by cell and then cuts and
joins pins (``tests/cases/eco_lane_*.eco`` and ``eco_top_*.eco`` are the trials).
``make eco_lane ECO=FILE`` or ``make eco_top ECO=FILE`` runs the ECO stage on the level's
routed database in ``build/``. It takes the nearest free spare of each cell, moves the spare's
inputs from the tie net to the named nets, routes only the nets that it changed, and writes the
database, DEF, netlist, SPEF and GDS to ``build/eco/<level>/trial``. It adds no cell and runs no
repair, fails if any instance changed its master or place, and reports setup and hold of the
changed paths at SS and FF. A hold miss is mended in the change file with a spare buffer.
``make eco_lane_checks`` and ``eco_top_checks`` then run the base-layer check
(``scripts/base_layers.py``: every base layer of the two GDS files by XOR, and every
instance's master, place and orientation in the two DEF files) and sign-off's ``drc``, ``lvs``
and ``frozen`` checks on the trial layout (``signoff run ... -D layout=trial``). The base
layers are those below M1, and M1 as well, because the router starts at M2 (see the
specification, section "Spare cells and metal-only ECOs").


Power and supply
----------------

The engine has one supply, ``VDD`` with its return ``VSS``, and the figures below count for
both rails. They come from the recorded sign-off reports of both levels on the release 1.6
build (``runs/release_1_6.rst``), on the sustained workload (test ``workload``), mode
func, at the typical corner, with activity from a simulation without cell delays, so glitch
power is left out. The top's run counts each lane with the power of the lane's own run. The
SRAMs have a typical model only and their power is what that model states, so the SRAM share
and every figure that includes it are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part of one engine
     - power (mW)
     - source
   * - the top's own cells (clock 1.94, registers 1.08, logic 2.53)
     - 5.55
     - top sign-off, check ``power``
   * - eight lanes, 12.94 each
     - 103.55
     - lane sign-off, check ``power``
   * - 18 SRAMs (estimate)
     - 155.78
     - top sign-off, macro power less the lanes
   * - engine (estimate)
     - 264.88
     - top sign-off, ``power_mw``

At 0.70 V the engine draws 378 mA, and the four engines of the chip 1.06 W and 1.51 A (all
estimates). The lane's figure comes from its run at zero ppm offset and the top's from its
mixed-offset run. Release 1.1 drew 18.05 mW a lane and 309.46 mW for the engine, and release
1.2 12.64 and 262.53 mW. The spare cells and the faster TX port stage of 1.3 add 0.025 mW a
lane and 0.33 mW to the engine, the block-lock search of 1.4 0.17 mW a lane and the 20-word
expect queue and release logic of 1.5 0.13 mW a lane; the layout of 1.6, with fewer hold buffers, reads
0.03 mW less a lane. The clock
gates of release 1.2 took the lane's sequential power from 10.67 to 6.92 mW and its clock
tree's from 3.69 to 2.43 mW (``runs/power_recovery.rst``). Of the SRAMs' figure, 102 mW is
the fixed allowance that the limits add per macro and 51.5 mW the clock pin, which their
model charges in every cycle (1.345 pJ an edge). The SRAMs' clocks are not gated.

The IR budget is 3% of the supply for each rail, split as 0.5% in the lane and 2.5% in the top
(see the specification, section "Floorplan"). The sign-off runs find these static drops, each
with ideal supplies at its level's own feed points (the lane's M6 pins, the top's bumps):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - lane (limit 0.5%)
     - top (limit 2.5%, estimate)
     - sum (limit 3%, estimate)
   * - ``VDD``
     - 0.27%
     - 1.00% (6.99 mV)
     - 1.27%
   * - ``VSS``
     - 0.31%
     - 1.75% (12.25 mV)
     - 2.06%

The figures are those of check ``ir`` in the recorded sign-off reports of both levels on the
release 1.6 build (``runs/release_1_6.rst``), and the sums are those of the
own check's script (``scripts/ir_sum.py``, as ``make ir_sum`` runs it), which adds the two
levels rail by rail from these reports. The top's drop rests on the SRAMs' estimated power.
In release 1.5 the top read 1.13% (``VDD``) and 1.66% (``VSS``). The worst points lie among
program buffer 4's read-stage registers at (281.2, 257.3) um on ``VDD`` and at a leaf buffer of
the first ``clk_core`` column at (8.1, 224.1) um on ``VSS``. Maps of the top's drop on each rail are
``runs/pgen_top_ir_vdd.png`` and ``runs/pgen_top_ir_vss.png``, drawn by ``scripts/ir_map.py``.

The top's drop assumes the bump plan below, and the package must provide it. The bumps lie on
a 50 um grid for each rail, the two rails staggered by 25 um in both directions, with 16 um
pads on the M9 straps (1.6 um wide, 5.6 um apart for each rail). Positions are bump centres from
the engine's south-west corner, in its own orientation (R0):

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - rail
     - bumps
     - x (um)
     - y (um)
   * - ``VDD``
     - 50 (10 x 5)
     - 25 to 475, every 50
     - 25 to 225, every 50
   * - ``VSS``
     - 45 (9 x 5)
     - 50 to 450, every 50
     - 50 to 250, every 50

Each bump feeds every strap of its rail under its pad at four points (``flow/top/bumps.py``
writes them from the routed DEF into the ``[power]`` sources of ``signoff/pgen_top.toml``). In
the release 1.3 build the sources are those of its routed DEF, as the own check ``make
top_bumps_check`` finds: 560 ``VDD`` points and 500
``VSS`` points. The sign-off run holds every bump at the nominal supply, so the package's own
drop comes on top of the 3% and must be budgeted by the chip. At the typical corner the bumps
carry 7.5 mA (``VDD``) and 8.3 mA (``VSS``) on average (estimates). Every bump of the plan must
be present and connected, and an engine can only be placed where the chip's bump grid falls on
these positions, at a multiple of 50 um in both directions and without mirroring.


What tester software does
-------------------------

Bring-up
   Write each lane's ``CTRL`` (mode, ``tx_enable``, ``rx_enable``), ``SKP_INTERVAL`` (32 in
   128b/130b mode), masks and seeds, and the top's ``IRQ_ENABLE`` and ``CTRL.fail_enable``.
   Wait for ``LANE_STATUS`` to show every lane locked, then clear each lane's sticky
   ``STATUS`` bits, which lock acquisition leaves set.

Fill
   Write ``FILL_LANE`` and stream the program as 256-bit beats, with ``fill_last`` on the last
   beat. The lane's bit in ``PROG_STATUS`` [7:0] then shows the idle buffer loaded. Once the
   first beat of a burst is taken, ``FILL_LANE`` can already name the next lane. A core reset
   keeps the program buffers' contents, returns every lane to buffer 0 and clears the loaded
   bits, so a start after it plays what buffer 0 held (random after power-up). The first fill
   after reset therefore goes to buffer 1, and the start swaps it in.

Compare start
   ``BOND_START`` is found once for a setup. Play a short program, read ``BOND_STATUS`` after
   each start, and step ``BOND_START`` over the whole range in which every lane shows its
   marker at the deskew head. The release must come after the latest lane's marker and within
   7 words of the earliest one. Take the middle of that range, because a lane's marker
   arrives at cycles up to 3 words apart from one start to the next as the receive clock's
   phase and the block phase move, so the first value at which every lane is ready has no
   margin.
   Then place the first expected word seven cycles ahead of the release in 8b/10b mode and
   twelve in 128b/130b mode, which in 8b/10b mode means ``BOND_START`` = n + 17 plus the SKP
   slots before vector n, where n is the program vector that carries it (see
   ``interface.rst``).

Play
   Pulse ``global_start`` (or write ``CTRL.start``). After the release, ``BOND_STATUS`` reads
   0x1FF when every lane was ready, and a lane that was not shows ``late`` or ``deskew
   overflow`` in its ``STATUS``. For sustained play set ``loop_program`` in every lane and
   refill each idle buffer as soon as ``PROG_STATUS`` shows it free. Each refilled program is
   swapped in at the end of the one playing. Clearing ``loop_program`` ends play after the
   current program, and ``IRQ_STATUS`` bit 9 reports the end.

Counters and BER
   One ``CNT_CTRL`` write with the snapshot and clear bits of the lanes gives back-to-back
   intervals. Read the snapshot from ``CNT_*_LO`` and ``CNT_*_HI``, take one at least every
   100 minutes, and add the intervals up. The bit error rate is bit errors divided by bits
   compared. Bit 31 of ``CNT_WORDERR_HI`` means that the counters stopped in that interval.
   The confidence of a run with few errors follows *A Novel Architecture Prototype of Space
   Solid State Recorder*, section 4.2.1.

Fail records
   Drain the fail stream. Each record carries its lane and the word's index since the
   release. ``FAIL_KEPT`` plus the top's ``FAIL_LOST`` plus the lanes' ``FAIL_LOST`` equals the
   failing words.

Interrupts
   A lane fault keeps its ``IRQ_STATUS`` bit set, so read the lane's ``STATUS``, clear its
   sticky bits and then clear the ``IRQ_STATUS`` bit.


Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``, one folder a level,
from the routed databases of the flows. It depends on the flows' final databases through their
own targets, so it builds what is missing first, and it stages the inputs of its sessions by
content, as the flows do. Its timing sessions run one at a time at ``HANDOFF_CORES`` threads
(2 unless set). Nothing under ``build/`` is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - file (``<level>`` is ``pgen_lane`` or ``pgen_top``)
     - view
     - made by
   * - ``<level>.gds``
     - merged layout
     - copy of the flow's GDS (``make gds``, ``make top_gds``) with the kit's cells, and for the
       top the lane's layout, merged in; the SRAMs stay abstracts
   * - ``<level>.lef``
     - abstract
     - the lane's from ``make views``, the top's from the top's slow session below
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model (SS, TT, FF)
     - the lane's from ``make views``, the top's from one session a corner
   * - ``<level>.v``
     - routed netlist
     - copy of the flow's final netlist
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics
     - extracted from the routed database, one session a corner
   * - ``<level>_func.sdc``, ``_scan_shift.sdc``
     - constraints of each mode
     - written by the timer after it read the project's SDC for that mode

Each timing model is written in a session with only its own corner's libraries loaded, from
the level's SDC in func mode without ``set_driving_cell``, on the level's extracted wires. The
top's sessions read the lane's model of the same corner and the SRAMs' Liberty, which has a
typical model only, so the top's slow and fast models are estimates wherever an arc passes an
SRAM, and their first line says so. The top's abstract has its signal pins on M5 (south and
north edges) and M4 (west edge), ``VDD`` and ``VSS`` as M9 straps, and blocks M1 to M9 over the
whole die. The routed DEF of the release 1.3 build holds 87 M9 straps of each rail, and the
abstract carries the DEF's straps. ``make handoff`` ran on the main checkout's build of the
release 1.3 layouts, after their recorded sign-off runs, and wrote every view listed above
(about three minutes). The top's abstract is 492.048 by 272.16 um.

The kit's extraction rules hold a single model, and the flows extract one set of parasitics.
The hand-off extracts it again in each corner's session, so the three SPEF files of a level
hold the same wires. For the top they are identical to the flow's. For the lane every net
keeps the same total capacitance, and a few hundred lines split a net's capacitance and
resistance slightly differently from one extraction to the next. This was seen on the lane of
``runs/closure_second_pass.rst``, whose SPEF had 1.28 million lines, against 1.26 million in
the clean-checkout build's.

The SDC of each mode is the project's constraints as the timer holds them once read, with the
mode set as the sign-off command sets it (``SIGNOFF_MODE``), clocks propagated, and each port
budget tied to the register that stands at the mean clock arrival of its clock on this layout.
These reference registers change with the layout, so the SDC is written again with every build.


Partition abstracts
~~~~~~~~~~~~~~~~~~~

The lane's abstract (``pgen_lane.lef``) is a block of 55.188 by 165.51 um with 379 signal pins,
224 inputs and 155 outputs, all on M5: 83 on the south edge (see `PHY-edge pin order`_) and
296 on the north edge. ``VDD`` and ``VSS`` have 31 M6 straps each, 0.288 um wide, across the
lane at a pitch of 5.4 um for each rail. M1 to M6 are blocked over the whole outline,
together with the threshold-voltage layers, so the top routes over the lane on M7 only. The
abstract is that of the release 1.6 build, whose signal pins stand where they stood in 1.3.
The insertion and period figures below were read on the timing models of the same build.

The lane's timing models hold one cell, ``pgen_lane``, in the libraries ``pgen_lane_slow`` (SS,
0.63 V, 100 C), ``pgen_lane_typical`` (TT, 0.70 V, 25 C) and ``pgen_lane_fast`` (FF, 0.77 V,
0 C). Each arc comes as two timing groups, a late and an early one, 758 groups in all:

.. list-table::
   :header-rows: 1
   :widths: 46 26 28

   * - pins
     - arc or check
     - against
   * - 178 inputs of the core domain (the north edge, ``rx_rst_n`` and ``scan_in[0]``)
     - setup and hold
     - ``clk_core``
   * - ``rx_data[39:0]``, ``scan_in[1]``, ``rx_rst_n``
     - setup and hold
     - ``rx_clk``
   * - 153 outputs, ``tx_data`` and the north edge
     - clock to output
     - ``clk_core``
   * - ``scan_out[1]``
     - clock to output
     - ``rx_clk``
   * - ``tx_fwd``
     - combinational (through the clock gate)
     - ``clk_core``
   * - ``clk_core``, ``rx_clk``
     - insertion (min and max clock tree path), minimum period, minimum pulse width
     - their own pin

``scan_en`` has no arc, because func mode holds it at 0, so the models time the functional
mode only. ``prog_data[127:126]`` have no arc either, since the lane does not read them. At the
smallest slew the lane's ``clk_core`` insertion reads 136.0 to 168.9 ps (SS) and 82.2 to
101.3 ps (FF), with the registers behind the lane's clock gates among them, and its internal
paths set a minimum period of 901.5 ps (SS) and 464.4 ps (FF). ``rx_clk`` reads 128.8 to
153.7 ps (SS) and 77.1 to 91.0 ps (FF).

To see how closely the models stand in for the lane, boundary paths are timed both ways by
``make model_compare`` (``scripts/model_compare.tcl`` and ``scripts/model_compare.py``). The
flat side is a timing session set up as the own check ``make flat_timing`` (func mode, the
lane's routed netlist and parasitics in every lane). The model side is a timing session of the
routed top with the lane's slow or fast model in each lane, in func mode with the project's
SDC. Both read the same top netlist and parasitics, and the lane's models are those of ``make
views`` on the same lane layout. The worst paths into and out of the lanes are picked by the
model session, and the flat session times the same registers and pins. The figures come from
``make model_compare`` on the release 1.3 build (``runs/spare_cells.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 12 13 13

   * - path (slack in ps)
     - check
     - SS flat
     - SS model
     - FF flat
     - FF model
   * - ``rx_data0[28]`` to ``u_lane0`` ``u_rx_align.port_q[28]`` (input to first register)
     - setup
     - 75.2
     - 76.2
     - 215.7
     - 216.8
   * - ``u_lane0`` ``u_tx_phy.tx_data[11]`` to ``tx_data0[11]`` (register to output)
     - setup
     - 66.2
     - 48.5
     - 184.9
     - 174.0
   * - ``u_lane0`` ``u_tx_phy.tx_data[14]`` to ``tx_data0[14]`` (register to output)
     - hold
     - 128.7
     - 110.8
     - 43.1
     - 32.2
   * - ``u_fail_log.rec_ready[0]`` to ``u_lane0`` ``fail_rec_ready`` (worst into a lane)
     - setup
     - 59.5
     - 60.4
     - 483.6
     - 484.4
   * - ``u_lane7`` ``fail_rec_data`` to ``u_fail_log.record`` (worst out of a lane)
     - setup
     - 51.7
     - 50.1
     - 432.7
     - 431.5

Data arrivals agree within 1.4 ps. For example, the top's first cell behind ``tx_data[11]`` (a
hold buffer ahead of the port buffer) switches at 629.2 ps in flat timing and at 630.6 ps on
the model (SS). The receive input's setup check on the model is 1.0 ps optimistic, and the
paths between the lanes' north pins and the top's registers agree within 1.6 ps. The transmit
paths come out 10.9 to 17.9 ps pessimistic on the model, almost all of it from clock
reconvergence pessimism. In flat timing ``clk_core`` and ``tx_fwd`` share their path down into
the lane, and 50.1 ps is given back for it at SS. On the model they part at the lane's
``clk_core`` pin, and only 32.9 ps comes back. In release 1.2 the gap on the hold check was
23.0 ps, 5.0 ps more than the 18 ps that the lane's constraints keep on ``tx_data`` for such
differences (review row S23). With the ``tx_fwd`` gate higher in the tree it is 17.9 ps, inside
them. The top meets the transmit outputs on the models, so flat timing has that much more
margin.
