Release 1.3: spare cells and the metal-only ECO stage
=====================================================

Release 1.3 holds spare cells at both levels for metal-only ECOs, with the ECO stage and its
base-layer check tried on this build, and closes the review of 1.2: the transmit window is back
above 1.1's margins, the gated units are proved against 1.1 by a committed target, and the
release runs compare the lock. ``runs/spare_cells.rst`` is the record of the work. The function,
the bench (the locked one) and the outlines and pins are those of 1.2.

Sign-off
--------

Both levels were built from a clean clone of the repository with an empty build folder and an
empty ``HOME``, in ``/work/rel13`` beside the locked files (``make -j8 all``, then ``make
top_gds``, eight threads). The clone was made at commit ``e52f9ed`` and brought to the release
commit ``9c22fab`` with ``git pull``; the commits between them change no input of the layout but
a comment in ``flow/lane/phy_region.tcl``, for which make ran the lane's floorplan again and
wrote the same database, so nothing after it ran again. ``signoff run --release`` then ran on
the lane and, after the lane's PASS, on the top (about 30 and 60 minutes, while other runs shared
the machine):

==================================== ========================= ===========================
check                                pgen_lane                 pgen_top
==================================== ========================= ===========================
verdict                              SIGNOFF PASS (29 checks)  SIGNOFF PASS (31 checks)
lock (against the locked files)      PASS, 0 of 16 changed     PASS, 0 of 16 changed
power (goal)                         12.667 mW (15.0)          262.86 mW (285.0)
die area                             9,134 um2                 133,916 um2 (goal 135,000)
setup, hold (routed, worst mode)     +35.5 ps, +7.0 ps         +22.8 ps, +14.1 ps
transmit outputs, setup SS, hold FF  +77.6 ps, +26.2 ps        +33.3 ps, +28.9 ps
IR drop VDD, VSS                     0.25%, 0.22%              1.37%, 1.70%
mutants, all and control             28 of 30, 19 of 20        27 of 30, 19 of 20
faults                               2 of 2                    2 of 2
record (``runs/signoff.csv``)        every figure as recorded  every figure as recorded
==================================== ========================= ===========================

From the reports::

   pgen_lane  lock 0 of 16 locked files are missing or changed
   pgen_lane  goals power_mw 12.667 (at most 15)
   pgen_lane  setup/func/SS 0.035489 ns (at least 0), u_eb.g_entry[9].entry[21]$_DFF_P_/QN to u_eb.head[21]$_DFF_P_/D
   pgen_lane  hold/func/FF 0.007028 ns (at least 0), scan_in[1] to u_rx_align.port_q[39]$_DFF_P_/SI
   pgen_top   lock 0 of 16 locked files are missing or changed
   pgen_top   levels build/signoff/pgen_lane/report.json says PASS
   pgen_top   goals power_mw 262.86 (at most 285)
   pgen_top   output_setup/func/SS 0.02283 ns (at least 0), u_lane0/scan_out[1] to scan_out[3]
   pgen_top   output_hold/func/FF 0.028881 ns (at least 0), u_lane3/tx_data[12] to tx_data3[12]
   pgen_top   hold/func/FF 0.01407 ns (at least 0), u_fill.port_data[251]$_DFFE_PP_/QN to u_fill.swap_seen[4]$_SDFF_PP0_/SI
   pgen_top   ir drop/VSS 1.6994 % (at most 2.5), 11.9 mV at clkbuf_leaf_1_clk_core_column0_out (8.1, 224.1)

The transmit outputs' worst setup at the top (+33.3 ps on ``tx_data0[28]``) is read from the
``tx_fwdN`` path groups of the top's ``setup.rpt``, since the report's ``output_setup`` item
names the worst output of every kind, here a receive scan output.

The figures in ``runs/signoff.csv`` were written by runs with ``--record`` on the dev builds of
commits ``3196063`` (lane) and ``9c22fab`` (top). The clean checkout rebuilt both levels' routed
DEFs, parasitics and the lane's views bit for bit against those builds (the GDS files differ in
their time stamps only), and each release run compared its own figures with the record. An
earlier release run of the lane, on the clone at ``3196063``, also passed (29 checks).

Own checks
----------

The own checks ran on the main checkout's build of the same layouts after the recorded sign-off
runs (``make own_checks NUM_CORES=4``), and every one passes:

- scan flush of 2 and 18 chains (longest 4,641 flops), with the 16 spare scan flops of each level
  in no chain;
- four-state reset at both levels;
- flat timing in four sessions: setup +27.5 ps (func, SS), hold +13.1 ps (FF), every routed net
  annotated;
- ``clk_core`` 521.3 ps insertion and 31.3 ps skew over 37,368 lane registers (SS), ``rx_clk``
  183.5 and 16.6 ps, Gray buses 154.9 and 3.0 ps (SS), 71.2 and 1.7 ps (FF);
- SLVT 0% at both levels, lane outline 1:2.999 at 55.4% utilization, channels 4.860 um;
- IR sums 1.62% (``VDD``) and 1.92% (``VSS``) against 3%, bumps as in the configuration;
- transmit latency of 6 cycles on every lane in the routed netlists.

``make ci`` passed from clean clones of ``9c22fab`` (26 minutes, beside the release runs) and
of ``01ab701``, the last commit before this record (19 minutes).

Not run on the release build
----------------------------

The ECO trials ran on a copy of the same layouts (``runs/spare_cells.rst``), not in the release
clone. ``make model_compare`` and ``make gating_equivalence`` ran on the main checkout's build
of the same layouts, and the hand-off views were written there too.
