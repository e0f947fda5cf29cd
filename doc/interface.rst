Featherfoil-PGEN ports and registers
====================================

Featherfoil-PGEN is reached through the ports of ``pgen_top``. The top wires each of its
eight ``pgen_lane`` instances to a pair of program buffers, to its register file and to the
start, bonding and fail-log logic, so the lane ports below are what a lane testbench drives.
Everything here is taken from the RTL in ``rtl/`` and is meant to be enough to write a
checker from. How the engine works and why is in the specification.

Cycle relations count rising edges of ``clk_core`` unless another clock is named. A signal
sampled at edge X is high in the cycle that ends at X. For program reads we use the
transmit pipeline's names: E0 is the edge at which the program buffer reads a word, and
E1 to E6 are the edges that follow it.

Port budgets count from the mean arrival of the clock at the block's own port registers,
the convention of the sign-off command. An input budget is the part of the period that is
used outside the block before the port, and an output budget the part used after it. The
PHY budgets are the exception and count from the clock at the pin.


Top ports
---------

Every port of ``pgen_top`` is a scalar or a packed vector. ``N`` runs from 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 42 18

   * - port
     - dir
     - width
     - clock
     - meaning
     - budget (ns)
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock from the tester PLL, period 0.941 ns
     - clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through the top's
       synchronizer
     - asynchronous
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, period 10 ns
     - clock
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously, released through a synchronizer
     - asynchronous
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address (see the register maps)
     - 4.0 in
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB3 controls
     - 4.0 in
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
     - 4.0 in
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``pready``, 0 on an error or a write
     - 4.0 out
   * - ``pready``, ``pslverr``
     - out
     - 1
     - ``pclk``
     - transfer end and error
     - 4.0 out
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - interrupt level, high while any enabled ``IRQ_STATUS`` bit is set
     - 4.0 out
   * - ``fill_valid``, ``fill_last``
     - in
     - 1
     - ``clk_core``
     - fill beat offered, and last beat of a burst
     - 0.425 in
   * - ``fill_data``
     - in
     - 256
     - ``clk_core``
     - two program words, [127:0] first
     - 0.425 in
   * - ``fill_ready``
     - out
     - 1
     - ``clk_core``
     - fill beat accepted in this cycle if ``fill_valid`` is high
     - 0.425 out
   * - ``fail_valid``
     - out
     - 1
     - ``clk_core``
     - fail record on ``fail_data``
     - 0.395 out
   * - ``fail_ready``
     - in
     - 1
     - ``clk_core``
     - record taken in this cycle if ``fail_valid`` is high
     - 0.395 in
   * - ``fail_data``
     - out
     - 64
     - ``clk_core``
     - fail record, held while ``fail_valid`` is high and ``fail_ready`` low
     - 0.395 out
   * - ``global_start``
     - in
     - 1
     - ``clk_core``
     - a rising edge starts all eight lanes
     - 0.395 in
   * - ``rx_clkN``
     - in
     - 1
     - 
     - recovered clock of lane N from its PHY, 0.9408 ns at the fast end
     - clock
   * - ``rx_rst_nN``
     - in
     - 1
     - async
     - receive reset of lane N, active low
     - asynchronous
   * - ``rx_dataN``
     - in
     - 40
     - ``rx_clkN``
     - PHY receive word, bit 0 received first
     - 0.200 min, 0.612 max after ``rx_clkN`` at the pin
   * - ``tx_fwdN``
     - out
     - 1
     - 
     - ``clk_core`` through lane N's clock gate, running while the lane's ``CTRL.tx_enable``
       or ``scan_en`` is 1
     - generated clock
   * - ``tx_dataN``
     - out
     - 40
     - ``clk_core``
     - PHY transmit word, bit 0 sent first, 0 while ``CTRL.tx_enable`` is 0
     - -0.040 min, 0.612 max against ``tx_fwdN`` at the pin
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
     - 4.0 in (scan shift)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18
     - per chain
     - chain 0 top ``clk_core``, 1 top ``pclk``, 2 + 2L lane L ``clk_core``, 3 + 2L lane L
       ``rx_clk``
     - 4.0 (scan shift), 0.300 (func)

The PHY ports carry a 5 fF load and are driven as by a ``BUFx4`` cell. Every other port is
budgeted for 10 fF.


Lane ports
----------

The lane is instantiated with no parameter override. Its north ports go to the top and its
PHY ports (``rx_*``, ``tx_*``) to the south edge.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 42 18

   * - port
     - dir
     - width
     - clock
     - meaning
     - budget (ns)
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - ``clk_core``
     - synchronous reset from the top's final reset stage
     - 0.490 in
   * - ``lane_id``
     - in
     - 3
     - 
     - tied lane number, goes into the fail records
     - static
   * - ``rx_clk``
     - in
     - 1
     - 
     - recovered clock
     - clock
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - receive reset, released through the lane's own synchronizer
     - 0.470 max to the synchronizers
   * - ``rx_data``
     - in
     - 40
     - ``rx_clk``
     - PHY receive word, bit 0 received first
     - 0.200 min, 0.612 max after ``rx_clk`` at the pin
   * - ``tx_fwd``
     - out
     - 1
     - 
     - ``clk_core`` through the ``tx_phy`` clock gate
     - generated clock
   * - ``tx_data``
     - out
     - 40
     - ``clk_core``
     - PHY transmit word from the TX port register
     - -0.040 min, 0.612 max against ``tx_fwd`` at the pin
   * - ``prog_rd_en``
     - out
     - 1
     - ``clk_core``
     - read of the active program buffer, high in the cycle before E0
     - 0.490 out
   * - ``prog_buf``
     - out
     - 1
     - ``clk_core``
     - active buffer (0 or 1), changes only at a program boundary
     - 0.490 out
   * - ``prog_addr``
     - out
     - 8
     - ``clk_core``
     - read address, valid with ``prog_rd_en``
     - 0.490 out
   * - ``prog_data``
     - in
     - 128
     - ``clk_core``
     - instruction word, valid after E0 and registered by the lane at E1
     - 0.490 in
   * - ``cfg_wr_en``, ``cfg_rd_en``
     - in
     - 1
     - ``clk_core``
     - lane register write and read strobes, one cycle each
     - 0.490 in
   * - ``cfg_addr``
     - in
     - 6
     - ``clk_core``
     - word address of a lane register
     - 0.490 in
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_core``
     - write data
     - 0.490 in
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_core``
     - read data, valid in the cycle after ``cfg_rd_en`` and 0 in every other cycle
     - 0.490 out
   * - ``cnt_snap``
     - in
     - 1
     - ``clk_core``
     - copy the three counters and the overflow bit into the snapshot registers
     - 0.490 in
   * - ``cnt_clear``
     - in
     - 1
     - ``clk_core``
     - clear the three counters, the overflow bit and ``FAIL_LOST``
     - 0.490 in
   * - ``seq_start``
     - in
     - 1
     - ``clk_core``
     - start pulse, the same cycle at every lane
     - 0.490 in
   * - ``seq_swap``
     - in
     - 1
     - ``clk_core``
     - the idle program buffer holds a loaded program
     - 0.490 in
   * - ``bond_release``
     - in
     - 1
     - ``clk_core``
     - compare-start pulse, the same cycle at every lane
     - 0.490 in
   * - ``bond_ready``
     - out
     - 1
     - ``clk_core``
     - marker at the deskew FIFO head and no overflow, until the release. From the release
       to the next start, 1 if the release was good
     - 0.490 out
   * - ``fail_rec_valid``
     - out
     - 1
     - ``clk_core``
     - fail FIFO head valid
     - 0.490 out
   * - ``fail_rec_ready``
     - in
     - 1
     - ``clk_core``
     - the top takes the head record at this edge
     - 0.490 in
   * - ``fail_rec_data``
     - out
     - 64
     - ``clk_core``
     - head record
     - 0.490 out
   * - ``stat_locked``
     - out
     - 1
     - ``clk_core``
     - receive side locked, through a synchronizer
     - 0.490 out
   * - ``stat_running``
     - out
     - 1
     - ``clk_core``
     - sequencer playing a program (from the start, marker wait included, to the program end)
     - 0.490 out
   * - ``stat_comparing``
     - out
     - 1
     - ``clk_core``
     - comparator active after a good release
     - 0.490 out
   * - ``stat_fault``
     - out
     - 1
     - ``clk_core``
     - OR of the sticky bits of ``STATUS``, one cycle after them
     - 0.490 out
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable
     - 0.490 in, 4.0 (scan shift)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - [0] ``clk_core``, [1] ``rx_clk``
     - scan chains, stitched after placement (``scan_out`` is 0 in the RTL)
     - 0.490, 4.0 (scan shift)

The lane budget of 0.490 ns is the top's north-edge budget of 0.425 ns plus about 65 ps for
the top's port buffer and the channel wire down to the lane pin.


Lane word and fail record
-------------------------

The lane word (``lane_word_t``) is internal, but its fields show up in the compare. In
8b/10b mode ``data`` carries bytes 3 to 0 in [31:0] (byte 0 is the first symbol), their K
flags in [35:32] and zeros in [39:36]. In 128b/130b mode it carries 40 descrambled payload
bits, bit 0 first. The compare covers all 40 bits under the mask, so K flags are compared
too.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - fail record field
   * - [39:0]
     - error bits, the unmasked differences of the word
   * - [60:40]
     - low 21 bits of the index of the word among the words compared since the release
       (the first compared word has index 0)
   * - [63:61]
     - ``lane_id``


Top registers
-------------

All registers are 32 bits wide and word aligned. Addresses 0x000 to 0x02C hold the top's
own registers. Address 0x800 + 0x100 x L + 4 x A reaches register A of lane L, so
``paddr[10:8]`` is the lane and ``paddr[7:2]`` the lane's ``cfg_addr``. Unused bits read 0.
Writes to read-only registers are ignored without an error.

.. list-table::
   :header-rows: 1
   :widths: 9 15 8 12 56

   * - paddr
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - ro
     - 0x50474E01
     - engine identity
   * - 0x004
     - ``CTRL``
     - rw
     - 0
     - [0] ``fail_enable``, the fail logs take records from the lanes. [8] ``start``, writing
       1 starts the lanes as a ``global_start`` edge does, reads 0
   * - 0x008
     - ``FILL_LANE``
     - rw
     - 0
     - [2:0] target lane of the next fill burst
   * - 0x00C
     - ``BOND_START``
     - rw
     - 0
     - [15:0] compare-start cycle, in core cycles after ``seq_start``, at least 1. The lanes
       act on the release up to 6 cycles later (see the cycle relations)
   * - 0x010
     - ``BOND_STATUS``
     - ro
     - 0
     - [7:0] each lane's judgement of the release (1 when it was ready), [8] release done,
       loaded seven cycles after the release. Both are cleared by every start
   * - 0x014
     - ``CNT_CTRL``
     - wo
     - 0
     - [7:0] lanes whose counters are copied to their snapshots, [15:8] lanes whose counters
       are cleared. Reads 0
   * - 0x018
     - ``IRQ_STATUS``
     - w1c
     - 0
     - [7:0] lane fault (the lane's ``stat_fault``), [8] fail record lost at the top, [9]
       program end (a lane's ``stat_running`` fell)
   * - 0x01C
     - ``IRQ_ENABLE``
     - rw
     - 0
     - [9:0] enables of the ``IRQ_STATUS`` bits
   * - 0x020
     - ``FAIL_KEPT``
     - ro
     - 0
     - records written to the fail logs, saturating at 2^32 - 1, cleared only by reset
   * - 0x024
     - ``FAIL_LOST``
     - ro
     - 0
     - records lost at the top because both logs were full, saturating, cleared only by reset
   * - 0x028
     - ``PROG_STATUS``
     - ro
     - 0
     - [7:0] idle buffer of each lane loaded (``seq_swap``), [15:8] active buffer of each lane
   * - 0x02C
     - ``LANE_STATUS``
     - ro
     - 0
     - [7:0] locked, [15:8] running, [23:16] comparing, one bit a lane

The status registers read copies that the top registers every cycle, so they trail the lane
outputs by one cycle. ``IRQ_STATUS`` bit L is set again in every cycle in which lane L
reports a fault, so the lane's ``STATUS`` bits must be cleared before bit L can be cleared.


Lane registers
--------------

``A`` is the lane's ``cfg_addr``. The counter registers read the snapshot registers, which
change only on ``cnt_snap``. A write to a counter register loads the live counter instead,
which is meant for presetting it in tests. The reset values of ``EB_LEVELS`` follow from
``EB_DEPTH`` = 16 (LOW = TARGET = ``EB_DEPTH`` - 6, HIGH = ``EB_DEPTH`` - 5).

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 12 53

   * - A
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - rw
     - 0
     - [0] ``mode`` (0 8b/10b, 1 128b/130b), [1] ``cmp_prbs``, [2] ``loop_program``, [3]
       ``tx_enable``, [4] ``rx_enable``
   * - 0x01
     - ``SKP_INTERVAL``
     - rw
     - 46
     - [11:0] vector slots between SKP words (8b/10b) or data blocks between SKP blocks
       (128b/130b), at least 1
   * - 0x02
     - ``EB_LEVELS``
     - rw
     - 0x000B0A0A
     - [4:0] LOW, [12:8] TARGET, [20:16] HIGH, in words
   * - 0x03
     - ``DRIVE_SEED``
     - rw
     - 0x7FFFFFFF
     - [30:0] drive PRBS31 state loaded at each start, bit 0 oldest
   * - 0x04
     - ``EXPECT_SEED``
     - rw
     - 0x7FFFFFFF
     - [30:0] expect PRBS31 state loaded at each start, bit 0 oldest
   * - 0x08 + 2k
     - ``MASKk_LO``
     - rw
     - 0
     - mask k (k = 0 to 7) bits [31:0]. A set bit is not compared
   * - 0x09 + 2k
     - ``MASKk_HI``
     - rw
     - 0
     - [7:0] mask k bits [39:32]
   * - 0x18
     - ``STATUS``
     - ro, w1c
     - 0
     - read only: [0] locked, [1] ``bond_ready``, [2] comparing, [3] running. Sticky, write 1
       to clear: [8] late, [9] deskew overflow, [10] EB overflow, [11] EB underflow, [12] EB
       restart, [13] expect overrun, [14] expect underrun, [15] code error, [16] counter
       overflow
   * - 0x19
     - ``EB_FILL``
     - ro
     - 0
     - [5:0] elastic buffer fill as the core side sees it
   * - 0x20
     - ``CNT_BITS_LO``
     - rw
     - 0
     - snapshot of bits compared [31:0]. A write loads counter bits [31:0]
   * - 0x21
     - ``CNT_BITS_HI``
     - rw
     - 0
     - [15:0] snapshot bits [47:32]. A write loads counter bits [47:32]
   * - 0x22
     - ``CNT_BITERR_LO``
     - rw
     - 0
     - bit errors [31:0], as ``CNT_BITS_LO``
   * - 0x23
     - ``CNT_BITERR_HI``
     - rw
     - 0
     - bit errors [47:32] in [15:0], as ``CNT_BITS_HI``
   * - 0x24
     - ``CNT_WORDERR_LO``
     - rw
     - 0
     - word errors [31:0], as ``CNT_BITS_LO``
   * - 0x25
     - ``CNT_WORDERR_HI``
     - rw
     - 0
     - word errors [47:32] in [15:0], and [31] the overflow bit of the snapshot (read only)
   * - 0x26
     - ``FAIL_LOST``
     - ro
     - 0
     - fail records dropped because the lane's fail FIFO was full, saturating, cleared by
       ``cnt_clear``

On the lane's own bus an unmapped ``cfg_addr`` reads 0 and a write to it does nothing.
Through APB the same addresses complete with ``pslverr``.


APB access
----------

The APB slave takes a transfer in its setup phase (``psel`` high, ``penable`` low), raises a
request toward the core side and holds address, direction and write data until the
synchronized acknowledge returns. With ``pclk`` at 10 ns and ``clk_core`` at 0.941 ns a
mapped access completes with three wait states, for a top register and for a lane register
alike. The core side needs at most six core cycles, which fits in the first ``pclk`` cycle,
and the acknowledge then passes a two-flop synchronizer. The slave takes the next transfer
once the acknowledge has fallen again, three ``pclk`` edges after the transfer completes,
and a transfer that starts earlier waits in its access phase until then, even one that then
completes with ``pslverr``.

An access completes at once, with no wait state, ``pslverr`` = 1, ``prdata`` = 0 and no
effect, when:

* ``paddr[1:0]`` is not 0,
* ``paddr`` lies between 0x030 and 0x7FC,
* ``paddr`` is in a lane window but its ``cfg_addr`` is 0x05 to 0x07, 0x1A to 0x1F or 0x27
  to 0x3F,
* the APB side sees the core domain in reset when the transfer starts.

A transfer that has already raised its request completes with ``pslverr`` = 1 and no effect
when the core leaves reset with the request still high, because the core refuses such a
request, or when the APB side has seen the core in reset for eight ``pclk`` cycles in a row
while waiting. A request that the core took just before a short reset can still have been
carried out, so it waits for its acknowledge. A write around a short reset leaves either the
written value or the register's reset value, and which of the two is not defined.


Cycle relations
---------------

The relations below hold on every lane at once. R is the edge at which the lanes sample
``bond_release`` and S the edge at which they sample ``seq_start``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - event
     - follows at
   * - ``rst_core_n`` rises (edge 1 is the first to sample it high)
     - top and lanes leave reset together and act on their inputs from edge 4
   * - ``global_start`` sampled high at edge G after being low
     - ``seq_start`` high at every lane in the cycle that ends at S = G + 4
   * - write of ``CTRL.start`` taking effect at edge W
     - as a ``global_start`` sampled at W, so S = W + 4
   * - ``seq_start`` at S, 8b/10b
     - marker in the TX port register at S + 9 + d. A start sends its SKP word at S + 9 and
       its marker at S + 10, so d = 1, and its first program read is E0 = S + 5 (S + 6 with
       ``SKP_INTERVAL`` = 1, where a SKP slot follows the marker). A start sampled one cycle
       after an earlier one shares that start's marker, which went out at S + 9, so d = 0 and
       E0 = S + 4
   * - ``seq_start`` at S, 128b/130b
     - marker slot's word in the TX port register at S + 9 + d. The marker block begins in
       that word, or in the next one when the block boundary falls on a word boundary. A start
       waits for the block phase, which is the same on every lane, so its own marker slot is
       at S + 12 to S + 15 and d = 3 to 6. A start that shares an earlier start's SKP and
       marker blocks finds its marker slot at S + 9 to S + 14, d = 0 to 5. The first program
       read is E0 = S + 6 + d when the marker block begins 10 or 20 bits into the marker slot's
       word and E0 = S + 7 + d when it begins later, which puts a start's own first read at
       S + 9 to S + 12
   * - ``seq_start`` at S
     - ``bond_release`` sampled by the lanes at R = S + ``BOND_START``, which act on it at
       R + d, or at R if the marker has not left by then. The top loads ``BOND_STATUS`` at
       R + 7
   * - ``bond_release`` acting at R + d, lane ready
     - marker popped at R + d. The first word behind it is compared at R + d + 1 as index 0,
       or later if no word arrives then. ``stat_comparing`` high after R + d
   * - ``bond_release`` acting at R + d, lane not ready
     - late or deskew-overflow pulse after R + d, sticky bit after R + d + 1, ``stat_fault``
       after R + d + 2
   * - write of ``CTRL.tx_enable`` = 1 taking effect at edge W
     - ``tx_data`` carries line words from W + 1, first ``tx_fwd`` rise at W + 2, which
       captures the word loaded at W + 1
   * - write of ``CTRL.tx_enable`` = 0 taking effect at edge W
     - last ``tx_fwd`` rise at W + 1, which captures the word loaded at W. ``tx_data`` is 0
       after W + 1
   * - ``prog_rd_en`` and ``prog_addr`` change after E0 - 1, and so does ``prog_buf`` at a
       program end
     - buffer read at E0, ``prog_data`` valid after E0, lane input register at E1
   * - ``seq_start`` at S with a swap
     - ``prog_buf`` changes after S + 2 in both modes, before the first program read
   * - vector read at E0
     - TX port register at E6, so ``tx_data`` changes after E6 (6 cycles, limit 9)
   * - vector read at E0 with ``expect_valid``
     - expected word and its mask written into the expect queue at E0 + 7
   * - fill beat at edge B (``fill_valid`` and ``fill_ready`` both high)
     - word 2i written at B + 3 and word 2i + 1 at B + 4 into the idle buffer
   * - last beat of a burst at B
     - ``seq_swap`` and the lane's loaded bit high after B + 4
   * - lane changes ``prog_buf`` after edge T
     - ``fill_ready`` for a burst waiting on that lane high after T + 3
   * - ``cfg_rd_en`` sampled at C
     - ``cfg_rdata`` valid after C, for one cycle
   * - ``cfg_wr_en`` sampled at C
     - register written at C + 1. A read sampled at C + 2 or later returns the new value
   * - word compared at edge c
     - in the counters after c + 4, fail record valid at the lane after c + 1 if the FIFO
       head is free
   * - ``cnt_snap`` or ``cnt_clear`` sampled at lane edge A
     - counters cleared, or snapshot loaded, at A + 1. A carry into the snapshot's upper 21
       bits lands at A + 2, so the snapshot is complete after A + 2. It holds every word
       compared up to A - 4
   * - ``CNT_CTRL`` write taking effect at edge W
     - ``cnt_snap`` and ``cnt_clear`` sampled by the lanes at W + 1
   * - ``IRQ_STATUS`` bit set at edge X with its enable set
     - core-side interrupt at X + 1, ``irq`` after two more ``pclk`` edges

Program authors place expected words so that the 20-word expect queue has room on both sides
of its level when compares begin. In 8b/10b mode the first expected word must be written into
the queue at R + d - 6, so that seven words are queued at the first compare at R + d + 1 and
an eighth arrives in that cycle. In 128b/130b mode it is written at R + d - 11, so that
twelve words are queued, because the queue moves further in that mode (see the
specification). A vector read at E0 reaches the queue at E0 + 7, so that vector is read at
E0 = R + d - 13 in 8b/10b mode and at E0 = R + d - 18 in 128b/130b mode. In 8b/10b mode
vector n of the program (counted from 0) is read at S + 5 + n plus one cycle for every SKP
slot before it, which gives ``BOND_START`` = n + 17 plus those SKP slots.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - fill against play on one buffer
     - cannot happen. Fill writes go to the buffer that the lane's live ``prog_buf`` does not
       select, and a swap waits for the loaded bit, which is set with the last write
   * - swap at a program end
     - with ``loop_program`` set and ``seq_swap`` high, ``prog_buf`` toggles and the next read
       is address 0 of the other buffer, in the slot after the last read, with no gap
   * - swap requested while a program plays
     - takes effect at the next program end (``loop_program``) or the next start, never
       inside a program. ``seq_swap`` is ignored for four cycles after a toggle
   * - program end during a fill burst
     - ``seq_swap`` stays low until the burst's last word is written, so the lane replays
       its active buffer or stops. The burst goes on undisturbed
   * - burst for a lane whose idle buffer is loaded
     - ``fill_ready`` stays low while ``FILL_LANE`` names that lane, until three edges after
       the lane swaps. Another lane can be served meanwhile by changing ``FILL_LANE``
   * - ``FILL_LANE`` written during a burst
     - the burst keeps the lane that ``FILL_LANE`` named when ``fill_ready`` rose for its first
       beat. The new value applies to the next burst
   * - more than 128 beats in a burst
     - the word address wraps to 0
   * - start while a program plays
     - restart at address 0, with loops cleared, seeds reloaded and a swap if ``seq_swap`` is
       high. Vectors already read still go out, and their expected words are dropped. The
       expect queue and the deskew FIFO are emptied, and the lane needs a new marker and
       release
   * - ``global_start`` and ``CTRL.start`` in one cycle
     - one start
   * - ``global_start`` held high
     - one start, at the rising edge. A level held through a core reset starts once after it
   * - eight fail records in one cycle
     - each lane's own FIFO takes its record. The top then takes one record a cycle in
       round-robin order, lane 0 first after reset and then from the lane after the last one
       served. The log keeps that order
   * - fail record at a full lane FIFO
     - dropped, counted in the lane's ``FAIL_LOST``, even if the head leaves in that cycle
   * - fail record when both logs are full
     - a record taken while the collecting log holds 256 records and the other log has not
       been read out is dropped, counted in the top's ``FAIL_LOST`` and ``IRQ_STATUS`` bit 8.
       ``FAIL_KEPT`` + top ``FAIL_LOST`` + the lanes' ``FAIL_LOST`` equals the failing words
   * - w1c write and hardware set of one bit (``IRQ_STATUS``, lane ``STATUS``)
     - the bit stays set
   * - counter write (load) and increment in one cycle
     - the load wins and the increment is dropped. A write to a LO register keeps the live
       bits [47:32], a write to a HI register keeps [31:0]
   * - ``cnt_clear`` and increment in one cycle
     - the clear wins and the increment is dropped. A clear also wins over a load and over a
       ``FAIL_LOST`` count
   * - ``cnt_snap`` and ``cnt_clear`` in one ``CNT_CTRL`` write
     - the snapshot holds the counts before the clear. The one increment that reaches the
       counters in the clear cycle is in neither. The overflow bit is cleared only by a clear
   * - counter about to pass 2^48 - 1
     - all three counters keep their values from then on and the overflow bit sets
   * - marker entering the deskew FIFO, or the FIFO overflowing, at edge R + d itself
     - the release acts on the FIFO as it stood before R + d, which is also what ``BOND_STATUS``
       shows, so the two always agree. A marker that arrives at R + d finds the release first:
       the lane is late and does not compare. A lane that was ready before R + d is released
       and compares, and the overflow does not happen
   * - lane register read on the lane bus in the cycle after a write to it
     - returns the old value

A reset of one clock domain affects the ports as follows. The specification says what it
does inside.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - domain in reset
     - port behaviour
   * - core (``rst_core_n``)
     - APB transfers complete at once with ``pslverr`` once the APB side sees the reset (two
       ``pclk`` edges after it is asserted). ``fill_ready``, ``fail_valid`` and ``tx_data``
       are 0 from the second ``clk_core`` edge after ``rst_core_n`` falls, so ``fill_ready``
       and ``fail_valid`` can still be high at the first two edges. A fill burst cut by the
       reset must be sent again from its first beat. ``tx_fwd`` stops until
       ``CTRL.tx_enable`` is written again, and the program buffers keep their contents.
       After the release ``fill_ready`` first rises after edge 4, and a ``global_start``
       sampled at edge 4 starts every lane
   * - APB (``presetn``)
     - ``pready``, ``pslverr`` and ``irq`` are 0 and ``psel`` is ignored. The core side finishes
       an access that it had taken and drops its acknowledge. Core registers keep their
       values. The slave takes transfers again from the sixth ``pclk`` edge after ``presetn``
       rises, and a transfer that starts earlier waits until then
   * - receive side of lane L (``rx_rst_nL``)
     - lane L's elastic buffer is reset on both sides, ``EB restart`` sets, ``stat_locked``
       is 0 from the first ``clk_core`` edge after ``rx_rst_nL`` falls, whether ``rx_clk`` runs or
       not, and the lane stops
       comparing. Its expected words keep arriving, so ``expect
       overrun`` sets once the queue is full. Lane registers stay accessible. The lane compares
       again only after a new start, marker and release
