Own checks of both levels
=========================

The own checks cover what the sign-off command does not measure: a scan flush of every chain,
a four-state reset check, flat timing across the hierarchy with the clock and Gray-bus
reports taken from it, the SLVT share, the lane outline and the channels at the top, and the
IR drop of both levels added together. Each is a target of ``flow/checks.mk``, and
``make own_checks`` runs all eight.

The layouts were still being rebuilt during the run, so we copied one matching set into
``build/checks/snapshot2`` and ran ``make own_checks`` on it with the ``CHECK_*`` variables
pointed there. The set is the routed lane of 08:01 (``build/lane/6_final.*``), the routed
top of 08:08, which was placed and routed against the lane views of 08:02, and
``constraints/pgen_top.sdc`` of 08:06. A second ``make own_checks`` with the default inputs,
on the same databases and a copy of the constraints that differs only in a comment, gave
the same figures.

Results
-------

========================== ===================================================== ================= ======
check                      figure                                                limit             result
========================== ===================================================== ================= ======
scan_flush, lane           2 chains, 6,823 flops, 256 bits each, 0 wrong         every chain       pass
scan_flush, top            18 chains, 57,138 flops, 256 bits each, 0 wrong       every chain       pass
four_state, lane           11 control outputs, 400 samples after reset, 0 X      no X              pass
four_state, top            5 control outputs, tx_fwd0 to 7, 800 samples, 0 X     no X              pass
flat_timing, func SS       setup -5.26 ps (TNS -45.6 ps), hold +35.33 ps         no negative slack FAIL
flat_timing, func FF       setup +158.13 ps, hold +11.56 ps                      no negative slack pass
flat_timing, shift SS      setup +34.65 ps, hold +35.33 ps                       no negative slack pass
flat_timing, shift FF      setup +256.36 ps, hold +11.56 ps                      no negative slack pass
clock_report, clk_core     insertion 420.8 ps SS, 266.0 ps FF                    595 ps            pass
clock_report, clk_core     skew over all lanes 20.6 ps SS, 19.1 ps FF            100 ps            pass
clock_report, rx_clk       insertion at most 141.5 ps SS, 83.8 ps FF             350 ps            pass
clock_report, rx_clk       skew within a lane at most 11.6 ps SS, 9.6 ps FF      80 ps             pass
gray_report                datapath at most 150.9 ps SS, 68.6 ps FF              470 ps            pass
gray_report                spread at most 10.7 ps SS, 3.4 ps FF                  120 ps            pass
slvt_share                 0.0% of 28,539 lane cells and 28,547 top cells        32%               pass
lane_outline, outline      56.430 x 169.290 um, 3.000, 82 PHY pins south         1:3, south        pass
lane_outline, utilization  53.9% (4,889 um2 of cells and taps in 9,070 um2)      55 to 61%         FAIL
lane_outline, channels     4.914 um between every pair of lanes                  10 um             pass
ir_sum                     no IR figure in ``build/signoff/*/report.json``       3% a rail         FAIL
========================== ===================================================== ================= ======

Flat timing
-----------

Each session reads the top's routed netlist, the lane's routed netlist for all eight copies,
the top's parasitics and the lane's parasitics by path (``read_spef -path u_laneK``), and
then the top's constraints with ``SIGNOFF_MODE`` set, behind a built tree. One corner is
loaded a session. The only setup miss is at the slow corner on ``tx_data<k>[16]`` and
``[20]`` of every lane::

   u_lane0/u_tx_phy.tx_data[16]$_SDFF_PP0_/QN  476.2
   u_lane0/hold3411/Y ... u_lane0/hold3933/Y   630.5   (4 hold buffers in the lane)
   output782/Y, hold24294/Y, hold17930/Y       784.0   (2 hold buffers at the top)
   tx_data0[16] (out)  required 779.6          -5.1    slack (VIOLATED)

The path carries six hold buffers, four inside the lane and two at the top. The top's own
final report, which times the lane by its view, gives +4.48 ps as its worst setup slack, so
the view and the flat timing differ by about 10 ps here. We have not yet found which part
of that difference the view leaves out. The fix belongs to the flow, by less hold padding
on one of the two levels.

An earlier pass on a mixed set (the lane of 07:43 under a top routed against the lane views
of 07:00) failed by -24.2 ps from ``u_lane7/u_cmp.fail_rec_data[23]`` into
``u_fail_log.record[23]``, because the lane's output path had changed under the top. In the
matching set the worst ``clk_core`` path has +9.6 ps, and that path is not among the worst
five.

The 689 drivers without parasitics are the unused ``CON`` outputs of adder cells, which
carry no net. A session fails outright when the parasitics name nets that the netlists
lack (``STA-1650``), which is how a netlist and SPEF from different runs show.

Clock and Gray reports
----------------------

Arrivals are the late values of the rising edge at each register and SRAM clock pin, from
the clock's top port, with the constraints' 5% derates. ``clk_core`` insertion counts every
register of the top, every SRAM and every lane register. Its skew counts the 37,224 lane
registers (lane flops 400.2 to 420.8 ps at SS). ``rx_clk<k>`` is judged within lane k.

The Gray buses are found by structure: every synchronizer first stage (``stage[0]``) whose
worst path starts in another clock, grouped by the register vector that launches it. This
finds exactly one bus a lane, ``u_laneK/u_eb.wr_gray[4:0]`` from ``rx_clk<k>`` into
``clk_core``. A bit's arrival is its launch clock latency plus the datapath, less its
capture clock latency, so the spread includes the skew of both trees. The table by bus and
corner is in ``build/checks/gray_report.txt``, and the excerpt in ``runs/gray_skew.rst``.

Utilization band
----------------

We hold the lane to 58% +-3 points of routed cells and taps over the row area. The outline
is fixed before routing from an estimate of how much the cell area grows, and 3 points is
about 5% of that area, the error we accept before the outline is resized. The routed lane
is at 53.9%, so the outline is about 8% larger in area than the target needs, as
``lane_route_first.rst`` already noted at 53.5%.

How each check was seen to fail
-------------------------------

Every check failed with a non-zero exit on a bad input, run through its make target with the
input variable pointed at the bad copy, except where noted. The bad copies are under
``build/checks/bad``, and the changed session files under ``build/checks/bad_clock`` and
``build/checks/bad_gray``.

============= ================================================================== ===========================================================
check         bad input                                                          result
============= ================================================================== ===========================================================
scan_flush    lane netlist with the SI pin of the 2,001st flop of chain 0 left   ``FAIL ... chain 0 stops after 2000 flops ... scan_out[0]
              open                                                               is not reached``, at both levels
scan_flush    lane netlist with SE of one chain-1 flop tied low (script run on   ``chain 1: 256 bits compared, 129 wrong``
              the lane alone), which the trace accepts and the flush rejects
four_state    RTL copy without the reset of ``prog_buf`` (``seq.sv``) and of     lane: 400 of 400 samples X, first ``prog_buf``; top: 800
              ``fill_ready`` (``fill.sv``)                                       of 800, first ``fill_ready``
flat_timing   constraints copy with ``clk_core`` at 850 ps                       func SS setup -115.15 ps, TNS -15,302.76 ps
clock_report  arrivals file of func-SS with a third of lane 3's ``rx_clk``       ``FAIL ... rx_clk3: insertion 391.0 ps, skew 261.6 ps``
              registers 250 ps later
gray_report   crossings file of func-FF with bit 3 of lane 2's bus 150 ps        ``FAIL ... FF: ... spread at most 152.9 ps``
              longer
slvt_share    lane netlist with two fifths of its RVT cells renamed to SLVT      ``FAIL ... 37.5% SLVT of 27992 cells``
lane_outline  top DEF with ``u_lane5`` moved 8 um east                           ``FAIL ... channels between lanes -3.086 to 12.914 um``
ir_sum        the real state (no sign-off report with IR), and two reports of    ``FAIL ... has no ir_drop_pct (ir not run)``; ``FAIL ...
              0.45% and 2.70%                                                    VDD: 3.15%``
============= ================================================================== ===========================================================

Before we rewrote it, the scan flush bench kept the driven bits in a queue for each chain.
At the top (18 chains) it reported about half the bits wrong on every chain, while a dump
of ``scan_in`` and ``scan_out`` showed chain 1 repeating its input inverted after exactly
87 cycles. The bench now replays the driven pseudo-random sequence from a second copy of
its generator instead of storing it, and every chain flushes.

Not checked
-----------

- IR: neither level has a whole sign-off report yet, so ``ir_sum`` fails for want of input.
  We did not run the sign-off command.
- Flat timing uses the flows' own extracted parasitics, not those that sign-off extracts,
  and the SRAMs' typical-only views derated by 10%, so figures on SRAM paths are
  estimates.
- The scan flush covers shift only, not capture. Every clock is driven from one 10 ns
  source, and the clock gate is the model in ``scripts/icg_sim_model.v``.
- The four-state check holds every input idle and looks at the control outputs only,
  for 200 (lane) and 400 (top) core cycles after the resets.
