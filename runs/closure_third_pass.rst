Closure with the 16-word elastic buffer
=======================================

The lane's elastic buffer went from 12 to its planned 16 words (review row S8), which made
the lane 28,009 cells in a first synthesis and 26,443 in the signed-off one (with the final
reset levels), against 25,591 before. The
lane outline was set again from the routed cell area, the top was placed again around the
wider lanes, and both levels were routed through the ECO stage and signed off from a clean
checkout.

Lane outline
------------

A first routed pass at depth 16 on the old 961 x 593 outline held 5,057 um2 of cells and
taps (61% of its core). At 58.4% that needs 8,660 um2 of core, and 1:3 on the die gives 982
sites by 605 rows: a 53.028 x 163.35 um core in a 55.188 x 165.51 um die of 9,134 um2,
within the 9,200 um2 goal. On that outline the routed lane held 5,062 um2 (58.4%), and the
flow ended at +27.1 ps setup and +8.2 ps hold.

Top placed again
----------------

The top grew from 481.68 to 492.048 um wide, and its first routed pass missed setup by 84 ps.
The worst paths, from ``report_failing_paths`` on the routed top::

   u_lane7/cfg_addr[3]   from u_regs.cfg_addr[3]   slack -84.4   buffers 19   wire 300 um   420.6 ps in buffers
   u_regs.ack_rdata[25]  from u_regs.addr[8]       slack -64.6   7 gates, 12 buffers, 300 um for 20 um apart
   u_fail_log.u_log0.u_ram/addr_in[5]  from u_fail_log.wr_log   slack -28.7   19 buffers, 684.5 ps

Three causes stood behind them.

* The register file drove one cfg bus to all eight lanes and read their data back through an
  8:1 select. Lane 7 is now about 300 um of wire from the register file, and the lane's own
  read path takes 241 ps of the cycle. Each lane now has its own copy of the cfg address and
  data registers, which stands near the lane, and the lanes' registered read data are ORed
  instead of selected (review row S9). A first form loaded the copies with an enable decoded
  from the register file's state, and the clean build's routed top then missed by 4.3 ps on
  that enable into lane 7's copy; the copies now follow the request registers in every cycle.
* The clock balance put one delay cell on the fail logs' branch at 0.52 of a cell, which left
  their SRAMs 17 ps late. Hold repair at the fast corner then strung up to 19 buffers onto
  their inputs, each about three times slower at the slow corner. A branch now gets a delay
  cell only where it ends within 0.3 of a cell of its target.
* The H-tree came out 35 to 45 ps later at lanes 2 and 3 than at lanes 4 to 7, from the left
  half's larger wire load in the crowded strip above the lanes. Wide M6 and M7 wires evened
  the halves but made the whole tree 40 ps slower, and twice the spacing on M6 and M7 left
  lanes 2 and 3 late. Neither was kept. With the cfg copies the register file's paths no
  longer cross the die, and the routed tree of the runs below stayed within 7 ps at the
  lanes.

The router's setting that gives long late nets a wider rule made the top worse (-65 ps at
global route against -55) and was not kept either.

================================== ========== ========= =========================================
top run                            setup (ps) hold (ps) change
================================== ========== ========= =========================================
first pass on the new lane         -84.4      10.9      new lane outline, same scripts
H-tree on wide M6 and M7           -105.6     10.9      all lanes 40 ps later
H-tree at twice the spacing        -114.0     10.9      lanes 2 and 3 still 35 ps late
wide rule for late nets            -116.2     13.5      worse at global route already
cfg copies and balance rounding    +39.8      14.0      kept
clean build, enabled copies        -4.3       14.8      enable into lane 7's copy
clean build, copies without enable +38.6      13.3      kept, signed off below
================================== ========== ========= =========================================

The figures are the flow's own timing after the routed ECO, at the slow corner for setup and
both corners for hold.

Sign-off from a clean checkout
------------------------------

A fresh clone of commit 20e5604 with an empty build folder was built to GDS at both levels
(``make gds views top_gds``). The routed top missed setup by 4.3 ps, as above, so the clone
was brought to 850fd4b, which changes only ``rtl/regs.sv``, and the top alone was built
again; the lane's stamps were unchanged. The benches were then brought into line with the
sign-off command's rules (no probe inside the top, at most twelve lane runs), and the clone
was brought to 6f94366, whose changes after 850fd4b touch benches, documents, ``runs/``,
``signoff/`` and the own checks only. The lane's synthesis ran again there, because its
stamp covers ``designs/pgen_lane.json``, and gave the same netlist, so nothing after it was
rebuilt. ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` then ran the sign-off
command on both levels and the own checks.

::

   SIGNOFF PASS pgen_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   N/A   record       18 figures were written to runs/signoff.csv, not compared

Worst paths of the lane in each mode and corner (sign-off's timing reports):

============= ===== ======== ============================================================= ========================================
mode, corner  check slack    path                                                          what limits it
============= ===== ======== ============================================================= ========================================
func SS       setup +38.5 ps ``u_eb.array[6][27]`` to ``u_eb.after_head[26]``              the elastic buffer's 16-word read select
func SS       hold  +40.9 ps ``u_tx_phy.tx_data[17]`` to ``tx_data[16]``, scan input       scan chain neighbours
func FF       setup +212 ps  ``bond_release`` to ``u_cmp.diff[39]``                        the north port budget
func FF       hold  +13.4 ps ``u_rx_dec.u_block.q_next[65]`` to ``q_next[55]``, scan input scan chain neighbours
scan_shift SS setup +38.5 ps as func SS                                                    as func SS
scan_shift FF hold  +2.4 ps  ``rx_data[23]`` to ``u_rx_align.port_q[23]``                  the RX port's hold budget of 0.200 ns
============= ===== ======== ============================================================= ========================================

::

   SIGNOFF PASS pgen_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  ir           2 of 2 items passed, 1929 s
   PASS  drc          3 of 3 items passed
   PASS  mutants      3 of 3 items passed    (29 of 30 caught, 19 of 20 in control logic)

Worst paths of the top in each mode and corner (sign-off's timing reports, through the lane's
views):

============= ===== ======== ============================================================ ========================================
mode, corner  check slack    path                                                         what limits it
============= ===== ======== ============================================================ ========================================
func SS       setup +39.2 ps ``u_lane2/tx_data[21]`` to ``tx_data2[21]``                  the TX output budget against ``tx_fwd2``
func SS       setup +57.8 ps ``fail_ready`` to ``u_fail_log.fail_data[13]``               the west-edge port budget (registers)
func SS       hold  +48.0 ps ``u_fill.fill_ready`` to ``u_fill.second``, scan input       scan chain neighbours
func FF       setup +221 ps  ``rx_data7[26]`` to ``u_lane7/rx_data[26]``                  the RX input budget
func FF       hold  +13.5 ps ``u_lane5/tx_data[17]`` to ``tx_data5[17]``                  the TX output's hold budget (-0.040 ns)
func FF       hold  +14.1 ps ``u_bank4.stage_data[52]`` to ``stage_data[41]``, scan input scan chain neighbours, after hold repair
scan_shift SS setup +97.5 ps ``u_apb.req_wdata[14]`` to ``u_regs.wdata[14]``              the APB request crossing, timed in shift
scan_shift FF hold  +14.1 ps as func FF                                                   as func FF
============= ===== ======== ============================================================ ========================================

The own checks on the same build, before the top's IR figures were taken again (below):

========================== ===================================================== ==============
check                      result                                                limit
========================== ===================================================== ==============
scan flush                 2 lane chains (4,641 and 2,371 flops), 18 top chains  every chain
four-state                 every control output known after reset, both levels   none unknown
flat timing                setup +13.5 ps (func SS), hold +13.5 ps (FF)          >= 0
``clk_core``               insertion 423.3 ps, skew 17.1 ps (SS)                 595 ps, 100 ps
``rx_clk``                 insertion 141.4 ps, skew 6.5 ps in a lane (SS)        350 ps, 80 ps
Gray pointer buses         datapath 168.5 ps, spread 10.4 ps (SS)                470 ps, 120 ps
SLVT share                 0% at both levels                                     32%
lane outline               55.188 x 165.51 um, 1:2.999, 58.1% of routed cells    1:3, 55-61%
channels between lanes     4.860 um                                              10 um
transmit latency           6 cycles on all eight lanes (routed netlists)         9, equal
========================== ===================================================== ==============

Flat timing now finds 705 drivers without parasitics, all of them full adders' CON outputs
that drive nothing and have no wire, and every routed net carries parasitics.

Release 1.0
-----------

With the figures recorded, ``signoff run --release`` ran on both levels in the same clone
and build. The lane's ran at 6f94366 with the recorded ``runs/signoff.csv``, which 9c03871
commits unchanged, and the top's at 9c03871, after ``flow/top/bumps.py`` had written the top's
feed points again from the clean build's routed DEF. The second pass had written them from its
481.68 um die, and on the 492.048 um die six VDD bumps of the east column stood over straps
that had moved, so the top's sign-off run above read 648 VDD feed points where the layout
takes 672. A first top release with the old points was stopped for this.

::

   SIGNOFF PASS pgen_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  faults       2 of 2 items passed, 416 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pgen_top: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  ir           2 of 2 items passed    (VDD 1.03%, VSS 1.52% at 672 and 600 feed points)
   PASS  drc          3 of 3 items passed    (the deck ran on 320 of the die's 1600 windows)
   PASS  faults       2 of 2 items passed, 281 s
   PASS  record       19 of 19 items passed, 0 s

The top's figures came out as in the sign-off run above: setup +39.2 ps, hold +13.5 ps, and
the drop the same to 0.01 mV, since the moved bumps sit at the east edge, far from the fail
logs' corner where VSS is worst. The IR sum of both levels is 1.33% on VDD and 1.80% on VSS.
``make handoff`` then built the chip's views of both levels from the same build::

   build/handoff/pgen_lane: pgen_lane.gds  pgen_lane.lef  pgen_lane.v
      pgen_lane_{slow,typical,fast}.lib  pgen_lane_{slow,typical,fast}.spef  pgen_lane_{func,scan_shift}.sdc
   build/handoff/pgen_top:  pgen_top.gds  pgen_top.lef  pgen_top.v
      pgen_top_{slow,typical,fast}.lib  pgen_top_{slow,typical,fast}.spef  pgen_top_{func,scan_shift}.sdc

Figures before and after
------------------------

=============================== ======================= =======================
figure                          second pass             this pass
=============================== ======================= =======================
``EB_DEPTH``                    12                      16
lane synthesized cells          25,591                  26,443
lane cell area, die             4,809 um2, 8,771 um2    4,979 um2, 9,134 um2
lane setup, hold                +40.2 ps, +3.1 ps       +38.5 ps, +2.4 ps
top's own cells                 10,866                  11,206
top die                         481.68 x 308.88 um      492.048 x 311.04 um
top setup, hold                 +19.6 ps, +12.7 ps      +39.2 ps, +13.5 ps
flat timing setup, hold         +10.1 ps, +13.4 ps      +13.5 ps, +13.5 ps
IR sum VDD, VSS                 1.63%, 1.84%            1.33%, 1.80%
Gray buses datapath, spread     164.0 ps, 21.8 ps       168.5 ps, 10.4 ps
lane sweep failures             150 of 5,560            0 of 6,040
=============================== ======================= =======================

What went unchecked
-------------------

DRC ran on the command's sample of windows at each level, not on the whole die. The SRAMs
have a typical view only, so the top's power and IR rest on an estimate. The top bench's
``skew`` and ``fail`` tests repeat one run at every seed of the sweep (see the README's known
weaknesses). The routed logs of the top's detailed route and ECO in the clean build were
overwritten by a later run on a linked copy of that build, so their text is lost; the
databases, reports and sign-off runs are not affected.
