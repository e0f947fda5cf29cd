Release 1.1: the smaller top
============================

Release 1.1 places the top again on an outline of 492.048 by 272.16 um (133,916 um2), without
the band that stood north of the program buffers in 1.0.1 (153,047 um2). The goal is at most
135,000 um2. ``runs/top_area_recovery.rst`` records the trials and the figures before and
after. No RTL, bench or lane file changed: the bench is the locked one of 1.0.1, and the lane
is rebuilt from the same files.

Sign-off
--------

Both levels were built from a clean clone of commit ``c26e50d`` with an empty build folder
(``make gds views top_gds``, eight threads, 8 minutes), and ``signoff run --release`` was run
on the lane and, after the lane's PASS, on the top, each with eight jobs (26 and 56 minutes):

==================================== ========================= ===========================
check                                pgen_lane                 pgen_top
==================================== ========================= ===========================
verdict                              SIGNOFF PASS (29 checks)  SIGNOFF PASS (31 checks)
die area                             9,134 um2                 133,916 um2 (goal 135,000)
setup, hold (routed, worst mode)     +38.5 ps, +2.4 ps         +28.9 ps, +14.6 ps
IR drop VDD, VSS                     0.30%, 0.28%              1.16%, 1.95%
mutants, all and control             29 of 30, 20 of 20        29 of 30, 19 of 20
faults                               2 of 2                    2 of 2
record (``runs/signoff.csv``)        every figure as recorded  every figure as recorded
==================================== ========================= ===========================

From the reports::

   pgen_top   goals die_area_um2 1.3392e+05 (at most 1.35e+05)
   pgen_top   output_setup/func/SS 0.028941 ns (at least 0), u_lane0/tx_data[22] to tx_data0[22]
   pgen_top   setup/func/SS 0.040983 ns (at least 0), u_lane7/fail_rec_data[9] to u_fail_log.record[9]$_DFF_P_/D
   pgen_top   hold/func/FF 0.014615 ns (at least 0), u_fill.port_data[199]$_DFFE_PP_/QN to u_fill.wr_data[65]$_DFFE_PP_/SI
   pgen_top   ir drop/VSS 1.9523 % (at most 2.5), 13.7 mV at clkbuf_leaf_2_clk_core_column0_out (8.1, 223.02)
   pgen_top   note: survivor 10 (all): rtl/sync_bit.sv:13: u_regs.u_req.stage is never reset
   pgen_top   note: survivor 93 (control): rtl/apb_slave.sv:95: u_apb.down_count[2] inverted
   pgen_top   levels pgen_lane build/signoff/pgen_lane/report.json says PASS
   pgen_lane  mutants control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The top's figures in ``runs/signoff.csv`` were written by a run with ``--record`` on the
routed top of commit ``16ffb31``, whose layout the release build reproduced bit for bit
(netlist, DEF and parasitics, and a GDS of identical geometry), and the release run compared
its own figures with them. The lane's figures are those recorded since release 1.0.

The lane
--------

The clean checkout rebuilt the lane's synthesized and routed netlists, DEF, parasitics,
abstract and three timing views bit for bit against release 1.0.1's build, and KLayout's
layout compare finds its GDS geometry identical (only the header dates differ). Its release
run gave the same figures as in 1.0.1.

Own checks
----------

``make own_checks`` ran on the same build after both releases and every check passes: scan
flush (2 and 18 chains, longest 4,641 flops), four-state reset, flat timing in four sessions
(setup +35.7 ps at func SS and hold +13.5 ps at FF, both inside a lane as in 1.0.1; every
routed net annotated; the worst port path ``scan_out[2]`` at +38.5 ps against the top's own
registers and +67.7 ps against every register's mean), the clock report (``clk_core``
403.0 ps and 15.8 ps at SS, 253.6 ps and 15.1 ps at FF; ``rx_clk`` 140.6 ps and 6.5 ps at
SS), the Gray-bus report (168.5 ps and 10.4 ps at SS, 76.4 ps and 5.4 ps at FF), SLVT share
(0% at both levels), the lane outline (1:2.999, 58.1%, channels 4.860 um), the transmit
latency (6 cycles on every lane), the IR sum (1.46% and 2.24%) and the bump check.

The own check ``top_bumps_check`` is new. It compares the ``[power]`` sources of
``signoff/pgen_top.toml`` with the bumps that ``flow/top/bumps.py`` derives from the routed
DEF, and it failed as it should on release 1.0.1's routed DEF. The floorplan check
(``scripts/check_top_floorplan.py``) now holds the fail logs stacked at the west end of the
buffer row and at most 10 um of rows above it. It failed on release 1.0.1's placed DEF with
four faults (the logs in the old band, facing each other, 47.76 um of rows above the buffer
row).

``make ci`` passed from a clean clone of ``c26e50d`` in 21.6 minutes, run beside the release
build.

What was not run or stays open
------------------------------

* Global routing of the top ends with three gcell edges one M2 track over the router's
  adjusted capacity (``runs/top_area_recovery.rst``). Detailed routing closes them with no
  violation, and sign-off's routing, DRC and LVS checks pass.
* The comparison of the lane's timing models against flat timing in the integration notes was
  not repeated on the new top. The lane and its models are unchanged, and the table keeps the
  figures of the 1.0 build, which it names.
* The bench's open items of 1.0.1 stand as the README lists them.
