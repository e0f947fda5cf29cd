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
for each instance. Its outline is 54.054 by 162.27 um on the site and row grid, with the
short edge south. It routes on M1 to M6, keeps its signal pins on M5 and presents its
supply pins on M6 straps.

The south edge carries the PHY pins, the TX group (``tx_data``, ``tx_fwd``) west of the RX
group (``rx_data``, ``rx_clk``, ``rx_rst_n``), each clock pin in the middle of its group. All
other pins are on the north edge and face the lane's program buffers. The receive domain
sits in the southern third of the lane.

The top places ``u_lane0`` to ``u_lane7`` in a row along its south edge, lane 0 west, all in
the same orientation (R0), at a pitch of 58.752 um, so 4.698 um apart. A strip of rows 6.48 um
high below them holds the buffers of the PHY ports, and each PHY port sits right under the
lane pin that it reaches. Each lane's two program buffers stand directly north of it. The
top routes to M7 and keeps M8 and M9 for power.

The top's timing sees the lane through its abstract and Liberty views. Until the lane flow
writes them, the top is placed with a stand-in abstract made from the lane's ports at the
lane's outline, which has no timing (see the views below).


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
buffers. Every lane pin sits behind the same wire and the same buffers, and the pins are
reached within about 10 ps of each other. Each column branch beside a lane's tap carries only
that column's two program buffers (column 0 and column 7 also take a fail log). The top's
2,727 registers share one register branch from the H-tree's root, so that paths between
columns see the skew of a single tree. Every branch is brought to the lanes' own registers,
first on estimated wires when the tree is built (delay cells of about 34 ps each in front of
the branch buffer) and again on extracted wires by the ECO stage after detailed routing, which
also repairs hold at both corners. The lane's ``rx_clk`` tree is built inside the lane, with
the RX port registers near its mean. Insertion and skew of both, from flat timing of the
routed levels, are in ``runs/closure_second_pass.rst``.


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
balanced ``clk_core`` tree about 0.55 ns after the clock port. The chip must therefore time
the paths to and from these ports against that mean arrival, not against the clock pin, with
the PHY ports as the exception.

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
     - 4.0 in scan shift, 0.400 in func
     - the chain's clock at the port registers

The PHY pins see a 5 fF load and a ``BUFx4``-sized driver, and every other port 10 fF. The
resets are asynchronous and have no budget.


What the PHY must provide
-------------------------

For each lane the PHY gives a recovered clock and a 40-bit receive word a cycle, bit 0 the
first bit received, which changes between 0.200 and 0.612 ns after each ``rx_clkN`` edge at
the pin. It captures ``tx_dataN``, bit 0 sent first, with ``tx_fwdN`` and needs 0.612 ns of
setup and 0.040 ns of hold at the pin, so the engine changes ``tx_dataN`` between 0.040 and
0.329 ns after each ``tx_fwdN`` edge. It holds ``rx_rst_nN`` low while its CDR is not locked. Lane alignment, 8b/10b and 128b/130b coding are all done in the engine, so the PHY
only serializes and deserializes.

The link partner at the far end decides what can be compared.

* For vector compare it loops the tester's words back and follows its own clock by adding
  or dropping SKP in the link's unit. That is single K28.0 symbols of a SKP set in 8b/10b (a
  received set holds COM and one to five K28.0) and groups of four 0xAA bytes of a SKP block
  in 128b/130b (8 to 24 bytes).
* For the PRBS31 check it sends a marker and then its own PRBS31 (1 + x^28 + x^31) in the
  lane's word format, with its own SKP ordered sets. In 8b/10b mode a word carries 32
  sequence bits in its four data bytes, and the SKP sets also give the commas that the
  receiver locks and frames on.
* The markers of the eight lanes must reach the engine within 7 words of each other. The
  elastic buffers use up to 4 of these, which leaves about 2.8 ns for PHY, channel and far-end
  skew.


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
   first beat of a burst is taken, ``FILL_LANE`` can already name the next lane. After reset
   every lane plays from an empty buffer 0, so the first fill goes to buffer 1, and the start
   swaps it in.

Compare start
   ``BOND_START`` is found once for a setup. Play a short program, read ``BOND_STATUS`` after
   each start, and step ``BOND_START`` until every lane shows its marker at the deskew head.
   The release must come after the latest lane's marker and within 7 words of the earliest
   one. Then place the first expected word seven cycles ahead of the release, which in
   8b/10b mode means ``BOND_START`` = n + 17 plus the SKP slots before vector n, where n is the
   program vector that carries it (see ``interface.rst``).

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

The Makefile builds each view under ``build/``, and only from its own checkout and the
installed tools. Not all of them exist yet.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - view
     - built now
     - not built yet
   * - netlist
     - synthesized lane (``make synth``) and placed lane (``make place``), top synthesized
       with the lanes as black boxes (``make top_synth``)
     - routed netlists of the lane and the top
   * - DEF
     - placed lane and placed top (``make place``, ``make top_place``)
     - routed lane and top
   * - SDC
     - ``constraints/pgen_lane.sdc`` and ``constraints/pgen_top.sdc``, both modes
     - none
   * - LEF
     - a stand-in abstract of the lane from its ports at its outline, for the top's
       floorplan
     - the lane's own abstract
   * - Liberty
     - none
     - the lane's timing views at the slow, typical and fast corners
   * - SPEF
     - none
     - lane and top
   * - GDS
     - none
     - lane and top

Pictures of the placed lane and top are written to ``runs/``. The sign-off configurations in
``signoff/`` already name the final views that the routed flow is to write.
