Early sign-off of the placed lane
=================================

The early run reads the lane's constraints in both modes at every corner, with ideal
clocks and no parasitics, on the placed DEF::

   signoff run signoff/pgen_lane.toml --early build/lane/3_2_detail_place.def \
       --out build/signoff_lane_early -j 4

It judges lock, sdc, constrained, exceptions and the tap rule; slack is left to a whole run.

The first run failed one item of the sdc check::

   FAIL  sdc          22 of 23 items passed, 108 s
           fail load/scan_shift: tx_data[0], tx_data[10], tx_data[11] and 37 more: 5 fF (above 0 and at least 10)

The port entries of the lane's configuration gave the PHY ports their 5 fF load only in
the func mode, so in scan_shift the catch-all entry (10 fF) held them, while the SDC puts
5 fF on them in every mode. The PHY's driver and loads are now an entry of their own
without a mode, ahead of the catch-all. The top's limits file has the same pattern
(``tx_data*`` with ``modes = ["func"]`` and a load), so its scan_shift mode will see the
same failure.

After that fix, every later run passed all it judges. The last one, on the latest
placement (27,268 synthesized cells), gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 5 s
   PASS  exceptions   3 of 3 items passed, 145 s
   PASS  constrained  19 of 19 items passed, 145 s
           note: timed by set_max_delay alone, with no port budget: rx_rst_n
   PASS  sdc          23 of 23 items passed, 145 s
   figures: timed_endpoints=28324 exceptions=7 excepted_endpoints=612 max_delays_ns=0.47
   SIGNOFF PARTIAL pgen_lane (not signed off)

===================== ========= =========
item                  first run last run
===================== ========= =========
sdc items passed      22 of 23  23 of 23
constrained           19 of 19  19 of 19
exceptions            3 of 3    3 of 3
timed endpoints       25,670    28,324
verdict               FAIL      PARTIAL
===================== ========= =========

The clock groups carry ``-allow_paths``, so every path between ``rx_clk`` and ``clk_core``
stays bounded by the 470 ps ``set_max_delay``, which the constrained check confirms. The
early run does not judge slack, clock latencies or the reference pins of the north-edge
budgets, which only a whole run after the clock tree can.
