Design review
=============

The plan of Featherfoil-PGEN was reviewed before design work by working concrete cases
through it. Findings R1 to R18 come from that review and S1 to S3 from a second reading of
the plan, and the plan was fixed for each of them except where the table gives a reason.
S4 to S9 were found later by the benches and the sign-off runs, S10 to S15 by the
work on the first release's open items, and S16 to S19 by working the smaller top outline of
release 1.1 through placement and routing, each as its row says. S20 to S23 came from the
power recovery of release 1.2, S24 to S30 from the spare cells and the review of 1.2 in
release 1.3, and S31 to S37 from defects of release 1.3 found by working starts, far-end rates,
resets and transmit enables through the benches, repaired together in release 1.4. S38 to
S41 come from starts with skew, shared markers, other elastic-buffer depths and far ends
that vary their SKP blocks, and from the layout, repaired together in release 1.5. S42 and
S43 come from reading release 1.5 against its targets and from a sweep of ``BOND_START`` over
many starts, mended in release 1.6.
The lane bench is ``tb/pgen_lane_tb.sv`` and the top bench ``tb/pgen_top_tb.sv``. Runs are
named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 29 30

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - in 8b/10b loopback at -5,300 ppm the far end returns COM SKP SKP, and every later
       word is framed a symbol off. In 128b/130b a SKP block changes by 32 bits and moves all
       later payload off the 40-bit grid
     - serious
     - ``rx_dec`` turns every SKP set, of any allowed length, into one SKP lane word and
       repacks what follows. The elastic buffer adds and drops only those words
     - lane bench, runs ``test=vectors8,ppm=300``, ``test=vectors8,ppm=-5300``,
       ``test=long130,ppm=300`` and ``test=long130,ppm=-5300``. Top bench, run
       ``test=workload`` (lanes at both ppm ends)
   * - R2
     - in 128b/130b at 0 ppm the receive side gives 64 words in 65 cycles, while the buffer
       is read every cycle and runs empty after about 500 cycles
     - serious
     - the lane word has a valid bit, and the buffer's read side pauses one cycle in 65
     - lane bench, runs ``test=long130`` at ppm 0, 300 and -5300, with the fill band checked
   * - R3
     - 128b/130b lock at block 3: every received word holds 16 bits of one vector and 24 of
       the next
     - serious
     - the transmitter starts every marker block on a vector boundary, and ``rx_dec`` takes
       its cut phase from the marker
     - lane bench, run ``test=phases`` (all five block phases)
   * - R4
     - lane 0's marker arrives 7 words early and the release takes 2 to 3 more cycles
       through the top, so the FIFO needs 9 entries in 8
     - serious
     - the compare start is a core-cycle count, ``bond_release`` reaches all lanes in that
       cycle, and each lane checks its own FIFO head
     - top bench, runs ``test=skew,skew=7`` and ``test=skew,skew=8``
   * - R5
     - a far end that sends its own PRBS31 at -5,300 ppm makes the expect queue gain a word
       every 189 cycles and overflow in 1.4 us
     - serious
     - vector compare is defined for loopback only, and a self-seeding PRBS31 check needs no
       expected stream
     - lane bench, runs ``test=prbs8`` and ``test=prbs130`` at ppm 300 and -5300, errors
       counted against the model
   * - R6
     - ``rx_rst_n0`` in mid-traffic clears three pointer bits at once, and the core side reads a
       fill of 10 or 27 and passes stale words
     - serious
     - a reset of either side resets both halves of the buffer through synchronizers, the
       pointers restart at zero, and the lane waits for a new release
     - lane bench, runs ``test=reset_core`` and ``test=reset_rx``. Top bench, runs
       ``test=reset_core``, ``test=reset_apb`` and ``test=reset_rx``
   * - R7
     - lane 2 swaps to buffer B with 60 of 200 words written, and later beats hit the buffer
       being read
     - serious
     - the fill target is fixed up to ``fill_last``, a swap happens only between programs and
       after ``fill_last``, and ``fill_ready`` stays low while a loaded buffer waits
     - top bench, run ``test=swap``
   * - R8
     - in ``literal A, loop {B, C}, literal D`` the loop word emits no vector, and lane 0
       falls a word behind lane 1
     - serious
     - every instruction word yields a vector, and loop-backs are taken at fetch from stored
       addresses
     - lane bench, run ``test=vectors8`` (nested loops, repeats and literals, latency of every
       vector). Top bench, run ``test=workload`` (latency spread over the lanes)
   * - R9
     - a noise burst fails all lanes at once, one record is taken and seven vanish
     - serious
     - a 4-record fail FIFO in each lane, lost-record counts, round-robin order
     - top bench, run ``test=fail`` (kept plus lost equals failures, order checked)
   * - R10
     - the top grid leaves the SRAMs' M4 supply pins and the top's own rows unconnected
     - minor
     - rails with M5 and M6 straps in the top rows, an M5 grid over each SRAM, ties to M7
     - connectivity checked in the top floorplan run. Sign-off grid and IR checks of the top
       not yet covered
   * - R11
     - sixteen 6 mW SRAMs in a 440 by 84 um band draw about 2.6 W/mm2, 2.1 to 4.4% drop
       against a top share of 2.0%
     - minor
     - split changed to 0.5% lane and 2.5% top, fed at a stated bump pitch with pad-sized
       points
     - not yet covered (IR at both levels and their sum)
   * - R12
     - at SS, with about 30 ps setup and 0.35 ns latency, the RX share is 0.603 ns, not 0.650
     - minor
     - budget rows rewritten with setup, hold and both derates, and lane port budgets derived
       in the specification
     - not yet covered (slack of the routed lane, flat timing)
   * - R13
     - sized at 0.14 um2 a cell, routed growth of 8 to 24% brings the lane to 63 to 72%
     - minor
     - sized from routed cells at about 0.16 um2, 49 by 147 um
     - placed lane checked by the floorplan script. Routed utilization not yet covered
   * - R14
     - a ``global_start`` in the first cycle after reset reaches sequencers still in reset and
       is lost
     - minor
     - top and lanes leave reset from one final stage with equal depth
     - top bench, run ``test=reset_core`` (a start in each of the first six cycles)
   * - R15
     - ``EB_DEPTH`` of 20 or 12: the wrap of a plain reflected code changes three bits
     - minor
     - even depths only, with a cyclic Gray code of length 2 x ``EB_DEPTH``
     - not yet covered. The benches run depth 16, whose code is plainly reflected, and the
       Gray-bus report is not written yet
   * - R16
     - a 10^-14 run needs 3 x 10^14 bits, past 2^48, and the bits counter wraps
     - minor
     - the three counters saturate together with a sticky overflow bit
     - lane bench, run ``test=saturate``. Top bench, run ``test=skew,skew=7`` (lane 3 preset
       near saturation)
   * - R17
     - both words of a beat go to one single-port buffer, so half the fill stream is used
     - minor
     - none, the fill rate and the compression it needs are stated in the specification
     - top bench, run ``test=workload`` (refills while the lanes play)
   * - R18
     - ``fail_data`` from a flop clocked 0.55 ns after the port edge misses 0.518 ns
     - not a fault
     - none, port budgets count from the mean clock arrival at the port registers, as the
       integration notes state
     - constraints checked by early sign-off of the placed top. Slack at the top not yet
       covered
   * - S1
     - in 8b/10b at -5,300 ppm with one K28.0 dropped from every set, 187 symbols arrive in
       46.75 ``rx_clk`` cycles and hold 46 data words, which with the SKP word need 47 writes
       through a one-word port, so the repacker overflows
     - serious
     - a SKP word is written only into a free write slot. Otherwise the next data word
       carries ``skp_point``, where the elastic buffer may add SKP words
     - lane bench, run ``test=vectors8,ppm=-5300``
   * - S2
     - an expect queue that starts empty at the compare start cannot take received words that
       arrive early (128b/130b gearbox stall, SKP drop at +300 ppm)
     - serious
     - the program author places the first expected word so that it enters the queue
       ahead of the release, and the queue starts half full. The offset (now 7 cycles, see
       S4) is stated in the interface document
     - lane bench, runs ``test=vectors8,ppm=300`` and ``test=long130,ppm=300``, which release
       with the lead placed
   * - S3
     - every 128b/130b SKP block (130 line bits, about 3.2 word times) becomes one SKP word,
       so the buffer loses about 2.2 words a block and underflows after a few blocks at 0 ppm
       if it adds only one word
     - serious
     - the elastic buffer repeats SKP words until its fill is back at TARGET
     - lane bench, run ``test=long130,ppm=0`` (fill band checked)
   * - S4
     - with the fixes of S2 and S3 in place, an 8-word expect queue with a four-word lead
       still over- and underruns in 128b/130b loopback: a SKP block stops expected words for
       three to four cycles, and the elastic buffer's refill a round trip later stops
       compares for up to eight, so the level swings by about ten words. Found by the lane
       bench, not by reading the plan
     - serious
     - the expect queue is 16 words and the first expected word leads the release by 7
       cycles, which leaves about 8 words queued at the first compare. The deskew FIFO keeps its
       release depth while comparing, so the words it held cannot drain away in the
       buffer's pauses and eat the margin
     - lane bench, runs ``test=workload,ppm=0``, ``test=long130,ppm=300``,
       ``test=long130,ppm=-5300`` and ``test=phases,ppm=300,seed=3``
   * - S5
     - a 128b/130b marker block leaves a write gap of three or four words in front of its marker
       word and brings no SKP word, so a buffer that rests near LOW runs empty a few cycles
       after the marker. Found by a seed sweep of the lane bench (``test=phases,ppm=0`` in 101
       of 241 seeds)
     - serious
     - the cycle after a marker is an add point, and that add needs no word at the head. The
       marker leaves the buffer in the same cycle as before, so its arrival at the deskew FIFO
       does not move. At -5,300 ppm a buffer resting at LOW could still run empty in front of
       the marker, which S8 closes
     - lane bench, run ``test=workload,ppm=0``, whose lowest fill rose from 1 to 2, and the
       seed sweep of S8
   * - S6
     - the plan hangs every register of the top on the clock branch of the lane column that it
       stands over. Paths between columns (lane read data into the register file, fail records
       into the fail logs, configuration out to the lanes) then see the difference between two
       branches, up to 93 ps, and the top missed setup by 34 ps at the slow corner. Found by
       the top's sign-off run
     - serious
     - the column branches keep only their SRAMs, and the top's registers share one register
       branch from the H-tree's root, balanced to the mean of the lanes' registers. An ECO
       stage after routing balances every branch again on extracted wires, where the register
       tree came out 32 ps faster than estimated
     - top sign-off, check ``slack``, and the flat timing check across the lanes
   * - S7
     - the plan's M8 and M9 mesh with 1.6 um straps every 16 um for each rail carries the
       SRAM band's current too far sideways: the ground drop reached 3.7% at the north-west
       fail log against 2.5%. Found by the top's sign-off run
     - serious
     - the straps stand 5.6 um apart for each rail, and each bump feeds every strap of its rail
       under its pad
     - top sign-off, check ``ir``, and the IR sum of both levels
   * - S8
     - at the 12-word elastic buffer that was built to meet the planned cell count, three
       cases have no margin: a 24-byte SKP block at -5,300 ppm brings the seen fill to 1, a
       marker gap after a SKP block at -5,300 ppm runs the buffer empty (lane bench
       ``test=prbs130,ppm=-5300`` at seeds 22, 47, 93 and 179 of 240), and above HIGH the fill
       can reach the depth at +300 ppm. Found by working the specification's derivation
       through each case and by a seed sweep
     - serious
     - ``EB_DEPTH`` is 16, as planned, with reset levels of 10, 10 and 11 placed for the
       asymmetric range (LOW = TARGET, so that no add point leaves the fill below TARGET).
       The specification derives 2, 2 and 1 words of margin, and the lane grows to 28,009
       cells and a 9,134 um2 die
     - lane bench runs ``test=skp24,ppm=-5300`` and the formerly failing prbs130 seeds, and
       the seed sweep (``make sweep``, ``runs/seed_sweep.rst``)
   * - S9
     - the register file drives one cfg address and data bus to all eight lanes and reads
       their cfg_rdata back through an 8:1 select. With the wider 16-word lane the top is
       10 um wider, and on the routed top the bus to lane 7 missed setup by 84 to 116 ps and
       the select into ``ack_rdata`` by 65 to 87 ps. Found by the top's routed timing
     - serious
     - every lane has its own copy of the cfg address and data registers, which stands near
       the lane, and the lanes' registered read data are ORed, since a lane's cfg_rdata is 0
       except in the cycle after its cfg_rd_en (a rule of the lane's interface). No cycle of
       the register access changes
     - top bench (a distinct mask value written into every lane window and read back),
       top sign-off, check ``slack``, and the flat timing check
   * - S10
     - the top bench's ``skew`` and ``fail`` tests judged what only the lanes' insides show
       (markers reaching the deskew FIFOs exactly as far apart as the far-end delays, every
       lane's first fail record in its FIFO in the same cycle), so they ran at fixed clock
       phases. With phases drawn from the seed they failed at 3 and 2 of 40 seeds at
       -5,300 ppm. Found by the seed sweep
     - minor
     - port-only forms ``skew_ports`` and ``fail_ports`` at drawn phases. ``skew_ports`` aims
       every lane at least two words clear of the window's edges, since the far end holds its
       delay only to a word. Within reach all lanes bond and compare with the model's counts,
       and beyond it each lane's ``BOND_STATUS`` and comparing bits and its late or
       deskew-overflow bit match its aim, with no joint release. ``fail_ports`` counts the
       failing words from its own stimulus and checks that every record arrives once or is
       counted lost, each lane's order, and the round-robin merge where records wait from
       reset. The fixed-phase runs stay
     - top bench runs ``test=skew_ports,ppm=mixed,seed=1``, ``test=skew_ports,ppm=-5300,seed=2``,
       ``test=fail_ports,ppm=mixed,seed=3`` and ``test=fail_ports,ppm=-5300,seed=4``, and the
       seed sweep (``runs/seed_sweep.rst``)
   * - S11
     - the sign-off command's mutant ``rtl/rx_align.sv:106`` (bit 1 of ``comma_count`` inverted
       at the register's output) survived the lane bench. No test sent the first comma after
       a receive reset at phase 0 followed by plain data, where a count that starts at 2
       locks on one comma. In the command's netlist the inverted bit also feeds the
       register's own hold path, so it toggles in every cycle without a comma and the
       count that the first comma meets depends on the parity of the wait
     - minor (verification)
     - ``reset_rx`` ends with three trials in which the bench drives the receive words after
       an rx reset: commas at phase 0 with plain data between them, the first 40, 41 and 42
       cycles after the reset, and ``stat_locked`` and ``STATUS`` must show lock on the third
       comma and not before. Seen to fail on the RTL with the bit inverted and on the
       command's mutant 100
     - lane bench run ``test=reset_rx,ppm=300,seed=6``, lane sign-off check ``mutants``, and
       the seed sweep of ``reset_rx``
   * - S12
     - the sign-off command's mutant draw leaves ``rtl/sync_bit.sv:13`` without its reset, in
       the register file's request synchronizer ``u_regs.u_req``, as a survivor. Its proof cuts
       the lanes out, and at the register file's own ports the mutant differs: at the edge
       where the reset copies fall, the register file may still stand in ``REG_IDLE``, and the
       mutant's synchronizer, not cleared, can load the unreset request registers, which the
       cfg copies then show
     - none (equivalent at the top's ports)
     - the proof, cycle by cycle. ``rst_n`` and ``sync_rst_n`` are two copies of one register
       of the synchronized core reset, so they are equal after the first edge of a reset. Let
       them fall after edge k and rise after edge m. The written synchronizer is clear after
       edges k to m + 1 and shows ``req`` of two edges before from edge m + 2 on. The mutant
       shows ``req`` of two edges before at every edge, so the two differ only after edges k
       to m + 1. At those edges, and at edge m + 2, the state is reset or ``REG_FLUSH`` with
       ``flush[1]`` low, which reads no ``req_seen``. The one exception is edge k + 1, where
       the unreset ``addr``, ``write`` and ``wdata`` may be loaded from a stale ``REG_IDLE``.
       From edge m + 3 both read the same ``req_seen``. Leaving ``REG_FLUSH`` reaches
       ``REG_ACK`` or ``REG_IDLE``, and every ``REG_ACCESS`` follows a ``REG_IDLE`` edge that
       loads the request registers again. A lane reads the cfg copies only with its
       ``cfg_wr_en`` or ``cfg_rd_en``, which rise an edge after ``REG_ACCESS``, when the copies
       hold the new request. So no lane and no port of the top sees the difference
     - ``make mutant_equivalence`` (in CI): the register file behind the top's reset release,
       proved equal with the mutant at every output a lane reads, from a start of zeros
       (``tests/equivalence/regs_release.sv``), the lane's register block proved to read
       ``cfg_addr`` and ``cfg_wdata`` only with ``cfg_wr_en`` or ``cfg_rd_en``
       (``tests/equivalence/lane_cfg.sv``), and a run on the raw cfg copies that must find
       the difference. The team's equivalence tool proves the lane's claim and gives no
       answer on the register file's (``make mutant_equivalence_tool``, tools/README.rst)
   * - S13
     - the lane bench's model took an expect underrun only at the end of a start, so the
       ``STATUS`` comparison masked one in the middle of a run
     - minor (verification)
     - the model gives the first received word that finds the expect queue empty, and refuses
       expected words with a gap, whose underrun it cannot time. ``fail_lost`` plays a third
       start whose expected words end at vector 288 while the program drives on to vector
       672, and reads ``STATUS`` twice in mid-run against the model (clear at vector 267,
       underrun at vector 331, each 16 vectors clear of the point the model gives).
       A bench image cut short against the model's full one, and the reverse, each fail it
     - lane bench run ``test=fail_lost,ppm=-5300`` and the seed sweep of ``fail_lost``
   * - S14
     - flat timing referenced the top's port budgets to the mean ``clk_core`` arrival over
       every register of the flat top, the lanes' included, 24.9 ps later at the slow corner
       than the mean over the top's own registers. The interface counts a level's budgets from
       its own registers, as each level's sign-off does. Found by comparing the worst flat
       path (``fail_ready``, +13.5 ps) with the top's sign-off (+57.8 ps)
     - minor
     - the flat session narrows the constraints' arrival helper to the top's own registers,
       and reports the worst port paths under both references
     - own check ``make flat_timing`` (``runs/release_1_0_1.rst``)
   * - S15
     - the interface said that a marker entering the deskew FIFO at the release edge starts
       the compare while ``BOND_STATUS`` shows the lane not ready, and that an overflow there
       shows the reverse. The deskew FIFO resolves both on its state before the edge, as
       ``BOND_STATUS`` does. Found by reading ``rtl/deskew.sv`` for ``skew_ports``
     - minor (document)
     - the interface's table of meeting requests gives the FIFO's outcome
     - none at the edge itself: ``skew_ports`` keeps every lane two words clear of it
   * - S16
     - two fail logs stacked edge to edge: the upper log's ``rd_out[0]`` pin lies 0.05 um from
       its bottom edge inside its ``VSS`` stripe, and the lower log's M4 obstruction closes it
       from below (a short on M4 after detailed routing). Mirrored and still abutted, the two
       obstructions broke the M4 spacing at the seam
     - serious (layout)
     - the upper log is mirrored top to bottom and stands 0.072 um higher, which also keeps its
       pins on the M4 tracks
     - detailed routing with no violation; sign-off checks ``routing``, ``drc`` and ``lvs`` of
       the top (``runs/top_area_recovery.rst``)
   * - S17
     - a 2.16 um strip under the lanes leaves no room beside the RX pins for the hold delay
       cells of ``rx_dataN``: hold at the clock tree stage ended at -288 ps
     - serious (layout)
     - the strip stays 4.32 um high
     - trial run in ``runs/top_area_recovery.rst``; hold at both corners in the top's sign-off
   * - S18
     - the buses that leave the lanes' north edges for the register file and the fail log run
       west along the strip over the lanes, and only M6 runs east-west over the memories. With
       the 1.0.1 strip of 5.13 um the global route left 60 edges over its adjusted capacity,
       on the strip and over lane 3's west program buffer
     - minor (layout)
     - the strip is 9.45 um high, from rows that the port strip gives up. Three edges stay one
       M2 track over at the strip's foot over lane 3's read pins, all with free tracks, and the
       router closes them
     - global route report and detailed routing of the top (``runs/top_area_recovery.rst``)
   * - S19
     - with the band gone the first ``VSS`` bump column stands at x = 50 um, and the west
       channel beside the fail logs, which holds the logs' and the fail stream's logic, is the
       point farthest from it
     - minor (power)
     - none needed: the top's ``VSS`` drop is 1.95% there against its 2.5% budget, 2.24% with
       the lane's
     - sign-off check ``ir`` of the top, own check ``make ir_sum``
   * - S20
     - the power plan gates each bank with the wrapper's ``ICGx1``. On the lane's trial layout
       the tree builder could not drive 45 flops from that cell, put a buffer level under every
       gate and delayed the free branches to match: the receive tree came to 222 ps (137 ps in
       1.1), and the receive scan chain's output reached the top's north edge 41 ps late
     - serious (timing)
     - the layout gives every bank gate the ``ICGx2`` cell before the trees are built (180 ps),
       the forwarded clock's gate stays ``ICGx1``, and the top's ECO buffers a missing path
       again from its bare wire
     - own check ``clock_report``; sign-off check ``slack`` of the top (output ``scan_out``)
       and of the lane (``runs/power_recovery.rst``)
   * - S21
     - hold repair may buffer a port net itself, so that a hold buffer drives the port and its
       5 fF. In 1.1 that cost ``tx_data0[22]`` 10.3 ps of output setup
     - minor (timing)
     - every port net is held against repair from ``buffer_ports`` on, and hold delay goes
       ahead of the port buffer
     - the top's ECO stage fails if any output is driven by a cell other than its port buffer
       (``flow/top/port_nets.tcl``)
   * - S22
     - a gate's enable that stays true, or a gate clock inverted, changes only power in a
       zero-delay simulation, so mutants there survive any functional bench. A stuck reset term
       in a gate enable is visible, but only to a test that checks the register after reset
     - minor (verification)
     - no change to the design. The survivors of each run are listed with their cause in the
       README. ``make gating_equivalence`` proves every gated unit equal to its 1.1 form at
       full width with ``scan_en`` at 0, except that ``lane_regs`` is equal only where the
       counters read its load data (it now keeps the last write between writes). The level
       tops are compared as text, since the proof of the whole lane gave no answer
     - sign-off check ``mutants`` of both levels; ``make gating_equivalence``
       (``runs/spare_cells.rst``)
   * - S23
     - with the lane's core tree deeper, clock reconvergence pessimism on the lane's models
       grows: on the transmit outputs the model reads 17.9 ps (setup) and 23.0 ps (hold) worse
       than flat timing at SS, against the 18 ps that the lane's ``tx_data`` budget keeps for it
     - minor (timing)
     - none needed: the top meets the transmit outputs on the models, so flat timing has that
       much more margin. The integration notes give both figures
     - ``make model_compare`` (``doc/integration.rst``)
   * - S24
     - neither level holds a spare cell, so a functional fix after sign-off needs new base
       layers at both levels
     - serious (schedule)
     - islands of 17 spares and a tie cell, 274 spares in the lane and 210 in the top, placed
       fixed by the flow after the first global placement, tied low, flops on the trees and
       off the chains (specification, "Spare cells and metal-only ECOs"). A scripted ECO stage
       rewires them, and a base-layer check compares two builds
     - floorplan check ``spare flops``, the final stages' spare check, ``make scan_flush``;
       the trials of ``make eco_trial`` with the base-layer check and sign-off's ``drc``,
       ``lvs``, ``frozen`` and ``routing`` on each (``runs/spare_cells.rst``)
   * - S25
     - a spare put into a path detours it to its island and back, about 25 ps and 1.2 ps/um
       at SS. With islands more than about 85 um (lane) or 120 um (top) from a register, a
       fix on a path with the 5th-percentile slack (130 and 169 ps) would miss setup
     - minor (timing)
     - islands at a 26.5 by 20.4 um pitch in the lane (farthest register 23.1 um) and in each
       of the top's own regions (99% of registers within 72.3 um, farthest 104.4 um)
     - the placement stage's distance report; the changed paths' slack in the trials
   * - S26
     - the base-layer check must hold every layer that a metal fix may not touch, but M1 is
       both the cells' pin layer and a metal layer
     - minor (verification)
     - the check holds M1 with the base layers, because the router starts at M2 and its M1 is
       only via landings inside the cells' pins and the rails. An ECO that needs an M1 jumper
       fails it, and a layer that the table does not class fails it too
     - ``scripts/base_layers.py``, seen to fail on a moved and on a resized cell
       (``tests/faults/base_layers_moved_cell.py``) and pass on an added M3 wire
   * - S27
     - at the top's sign-off the transmit outputs' setup fell from +28.9 ps (1.1) to +10.6 ps
       and their hold rose from +13.5 to +20.0 ps. The tree builder hung the ``tx_fwd`` gate on
       the TX port registers' own leaf, so ``tx_fwd`` left 54 ps (SS) after their launch through
       the ``ICGx1`` and its port buffer, and hold repair padded every ``tx_data`` bit with
       three buffers to match
     - serious (timing)
     - after the trees are built, the gate's clock pin moves up the tree to the latest net
       from which ``tx_fwd`` still leaves no earlier than the registers' mean arrival, and the
       40 TX port registers take ``SDFHx3`` with the port buffer cell held from repair
     - sign-off check ``slack`` of the top, path groups ``tx_fwdN`` (+33.3 ps setup at SS on ``tx_data0[28]`` and +28.9 ps hold at FF on ``tx_data3[12]``, a window of 62.2 ps)
   * - S28
     - the top's global route ended with 15 gcell edges over the router's adjusted capacity
       after its repair (19 at the first route; 3 in 1.1), in the tree strip over lane 3
     - minor (layout)
     - the tree's non-default rule is kept on each root net only, which leaves 12 edges after the repair and 5 at the first route. The
       edges lie mostly on one strap column, where the supply vias and about 320 signal nets
       cross the strip, and only six clock nets. Six trials on the clock side and one on the
       strap vias did not reach 3. Detailed routing ends with no violation
     - global route report of the top (``runs/spare_cells.rst``)
   * - S29
     - review row S22 claimed proofs of the gated units that no committed target ran
     - minor (verification)
     - ``make gating_equivalence``, and S22 says what it proves
     - ``make gating_equivalence`` with its failing run on an open gate
   * - S30
     - the release runs of 1.2 stood in a clone where no locked files lay beside it, so their
       ``lock`` check read N/A
     - minor (process)
     - the release clone stands beside the locked files
     - sign-off check ``lock`` of the release runs (``runs/release_1_3.rst``)
   * - S31
     - a start restarted the SKP count and the marker slot was not counted, so the line went
       longer than ``SKP_INTERVAL`` without a SKP: 139 slots in 8b/10b mode with three starts
       45 cycles apart, up to 64 blocks in 128b/130b mode
     - serious
     - the count runs on through starts and counts markers, and every start sends a SKP
       directly ahead of its marker in both modes
     - the lane bench's line check on every run, with extra starts (from idle, in play, 45,
       20, 7, 3 and 1 cycles apart, at every block phase) in ``test=vectors8`` and
       ``test=phases``, and the top's transmit checker
   * - S32
     - in 128b/130b mode the marker left 6 to 9 cycles after the start with the block phase,
       while the release kept its distance from the start, so no ``BOND_START`` served every
       start of a setup (a lane late in 1 to 6 of 12 starts)
     - serious
     - each lane acts on the release d cycles after sampling it, d being its marker's delay
       beyond the earliest that a start allows, and holds its judgement for ``BOND_STATUS``,
       which loads seven cycles after the release (as repaired in S38)
     - ``test=bond_prbs,mode=130,ppm=0,seed=1`` of the top (``BOND_START`` found once from the
       whole ready range, then 12 starts at random cycles), and the mixed-rate run of
       ``make bench_extra``
   * - S33
     - the 128b/130b search slipped one bit per bad header with an 11-cycle hold-off and could
       miss the boundary moved by the far end's SKP steps pass after pass: lock took up to
       20,061 ``rx_clk`` cycles at -4,375 ppm, against 1,650 in the specification
     - minor
     - all 65 even positions of the frame are searched at once, SKP blocks carry their count
       to the next header, and a wrong bit parity costs one slip after 64 words. Lock within
       150 ``rx_clk`` cycles, in the specification with its derivation
     - the lock time measured in every 128b/130b lane run, and at -4,312, -2,362, -4,375,
       +300, -5,300 and 0 ppm and after a change from 8b/10b in the ``test=long130`` runs;
       relock after 2-, 6- and 3-bit shifts in ``test=prbs130``
   * - S34
     - a start while expected words were read let the old program's last expected words into
       the new run's queue, so every compare of the new run was offset
     - serious
     - the sequencer marks the start in the expected stream, and the comparator drops the
       expected words ahead of the mark
     - ``test=restart_prbs,mode=130,ppm=0,seed=1`` of the top and the 8b/10b restart in the
       top's ``test=reset_rx,ppm=mixed``
   * - S35
     - at a depth of 24 in 128b/130b mode a SKP add in front of the marker, when a SKP block
       came directly ahead of it, moved the compared stream, and the expect queue ran empty
       in mid-run in 5 of 16 runs
     - serious
     - add runs at SKP words are capped at their set's own write gap and one word, and the
       start's gaps are refilled in front of the marker while it waits at the head (S38, S39)
     - ``make eb_depths`` (``test=queue130`` at depths 12, 16 and 24, queue level checked
       within 3 to 13 at every compare)
   * - S36
     - the lock status crossed into ``clk_core`` through a synchronizer without reset, so a
       lane whose ``rx_clk`` was stopped in receive reset could read locked
     - minor
     - the receive reset clears the status synchronizer and ``stat_locked`` through a reset
       synchronizer on ``clk_core``
     - every lane run at power-up, the clock-stop phases of the lane's and the top's
       ``test=reset_rx``, and the ``rx_idle`` runs of ``make bench_extra``
   * - S37
     - the ``tx_fwd`` gate opened one edge before the TX port register left 0, so the PHY
       took a zero word first at every opening
     - minor
     - the gate's enable follows ``tx_enable`` one cycle late, so the first and last edges
       capture line words
     - every lane run (first enable after reset, reopenings 4 to 100 cycles apart, and in
       play in ``test=vectors8`` and ``test=phases``)
   * - S38
     - a marker's time through the elastic buffer followed the fill that the start's SKP and
       marker gaps left (3 to 5 words at depth 16, 1 to 3 at 12, 11 to 13 at 24), and a start
       that shared an earlier start's marker counted w = 0 although that marker left up to
       three cycles early. One ``BOND_START`` then missed a lane in up to 4 of 12 starts with 3
       words of skew or at depth 24, and at starts that shared a marker
     - serious
     - a marker waits at the head of the elastic buffer until the fill reaches TARGET, the
       SKP word directly ahead of it adding nothing, and each lane acts on the release d
       cycles after sampling it, d being its marker's delay
       beyond the earliest cycle that a start allows (0 to 6 in 128b/130b mode, 0 or 1 in
       8b/10b). ``BOND_STATUS`` loads seven cycles after the release
     - ``test=bond_prbs,mode=130,ppm=0,seed=1,skewed_setups=2`` of the top (one plain and two
       skewed setups, 12 starts each, then pairs of starts 1 to 6 cycles apart) and the 20
       runs of ``make bond_depths``; the lane bench checks the edge at which the lane acts in
       every loopback play, with shared starts in ``test=phases`` and ``test=vectors8``
   * - S39
     - the expect queue's level depended on the SKP words refilled behind the marker, which
       differ with the depth, and with far ends that vary their SKP block lengths a 16-word
       queue moved over 1 to 14 words. A received word found it empty in mid-run, and every
       later word was compared with the expected word before its own
     - serious
     - no SKP word follows the marker, the queue holds 20 words, and in 128b/130b mode 12
       are queued at the first compare
     - ``make eb_depths`` (193 ``test=queue130`` runs at depths 12, 16 and 24, steady and
       varying far ends, the queue checked within 3 to 17 words at every compare) and
       ``test=long130,ppm=-5300,skp_vary`` of the lane
   * - S40
     - an add run could end on a SKP word with nothing behind it while a start's marker was
       still crossing. The read then found the buffer empty, waited for TARGET and let the
       marker go two cycles late, so the lane missed its release (depth 12, a 24-byte SKP
       block)
     - serious
     - a SKP word with nothing behind it stays at the head, output again, while the fill is
       below LOW
     - run ``12_-4038_59_vary`` of ``make eb_depths``, and the fill band checked down to
       TARGET - 9 in every ``test=queue130`` run
   * - S41
     - the lanes' receive scan outputs crossed the top to one group of scan ports east of the
       fill ports, up to about 350 um of wire after about 160 um inside the lane, and lane 1's
       met its function-mode output delay by 0.7 ps
     - minor (layout)
     - each lane's scan chains end with their last band running toward the chain's output
       pin, and the top's scan ports stand on both sides of the fill group, nearer to their
       lanes
     - sign-off check ``slack`` of the top (``runs/release_1_5.rst``)
   * - S42
     - the lane's routed cells and taps took 61.8% of its rows, outside the band of 55 to 61%
       around the planned 58%. 1,479 of the 1,563 hold buffers on scan inputs stood on shift
       paths from one clock gate's registers to another's, whose clocks share only the tree
       above both gates
     - minor (layout)
     - the scan chains run through one clock gate's flops at a time (hold buffers 2,138 to
       655), and the rows reach to 0.54 um from the lane's edges (8,897 um2 of rows in the
       same die): 58.8%
     - own check ``lane_outline`` and the lane's sign-off (``runs/release_1_6.rst``)
   * - S43
     - the documents gave a lane's marker 2 words of movement from start to start and 3 words
       for PHY, channel and far-end skew, with no point or measure for the skew. The marker
       moved by 3 words at depths 12 and 24, and markers 2.9 words apart in serial bit time
       (3.3 to 3.8 words between the words that end them) left a lane late at the middle of
       the calibrated range
     - minor (documents)
     - the specification and integration notes give 3 words of movement and a skew allowance
       of 2 words, counted between the receive clock edges at which the words that end the
       lanes' marker blocks reach the ``rx_data`` pins (1 word, 0.94 ns, in serial bit time)
     - a sweep of ``BOND_START`` outside the benches, described in ``runs/release_1_6.rst``;
       no bench test was added
