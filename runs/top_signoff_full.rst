Whole sign-off run of the top
=============================

``signoff run signoff/pgen_top.toml -j 12 --record`` on the routed top of commit 5b85ebb
(lane views and GDS from the routed lane of the same commit). The run took 28 minutes, most of
it in DRC. The lane's own run (``runs/lane_signoff_full.rst``) had given SIGNOFF PASS on the
same lane GDS and RTL, so the top's ``levels`` check passed.

A first attempt stopped at the netlist reader of the rtl, structure, crossings and equiv
checks::

   ERROR: Cannot add cell `\clk_core_column0' because a signal with the same name was already created

The top's clock tree gave each designed buffer and its output net one name. The nets now take
the suffix ``_out``. The same attempt failed gate-level simulation on the fail stream before
reset (``fail record ... offered without fail_ready was withdrawn``, cycle 2, from random starts),
which the bench fixed by judging nothing while ``rst_core_n`` is low, and structure on the unread
``penable``, which is now listed with its reason.

Result::

   FAIL  slack        47 of 48 items passed, 720 s
           fail setup/func/SS: -0.03419 ns (at least 0), u_regs.addr[8]$_DFFE_PP_/QN to
           u_regs.ack_rdata[3]$_DFFE_PP_/D; 12 of 9715 endpoints miss, by 0.1758 ns in all
   FAIL  ir           1 of 2 items passed, 931 s
           fail drop/VSS: 4.1106 % (at most 2.5), 28.8 mV at u_fail_log.u_log0.u_ram (11.816, 290.784)
   PASS  drc          3 of 3 items passed, 1672 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL pgen_top (not signed off): 26 passed; failed: coverage, ir, slack

Coverage failed at 86.3% of branches, because 110 of the 113 open branches lie in the lane's
128b/130b and PRBS31 logic, which the top bench does not play. The lane's modules are now left
out of the top's coverage with that reason, and ``--only coverage`` then passed (24 of 24).

================= ============ ===========
figure            lane         top
================= ============ ===========
setup slack       +58.0 ps     -34.2 ps
hold slack        +3.2 ps      +9.3 ps
IR drop           0.32%        4.11% (VSS)
power             17.3 mW      303.1 mW
cell area         4,814 um2    3,433 um2 (own cells)
die               9,553 um2    158,442 um2
================= ============ ===========

The setup miss comes from the clock tree. Each column branch carries the registers that stand
over its column, and the columns' arrivals differ by up to 93 ps (``u_regs.lane_rdata[207]``
at 424 ps against ``u_regs.ack_rdata[15]`` at 343 ps), which paths from one column to another
cannot absorb. The next pass gives the north band's registers a branch of their own balanced
to the lanes. The ground drop peaks at the west fail-log SRAM in the north-west corner, where
the macro grid and the nearest feed points are furthest apart.
