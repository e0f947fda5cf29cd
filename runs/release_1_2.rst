Release 1.2: clock gates on the held register banks
===================================================

Release 1.2 gates the register banks that hold their value on most cycles, at both levels, and
meets the new power goals: 12.64 mW a lane (at most 15.0 mW) and 262.53 mW for the engine (at
most 285.0 mW), against 18.05 and 309.46 mW in 1.1. ``runs/power_recovery.rst`` records the
plan's outcome, bank by bank, and the trials. The bench is the locked one of 1.0.1, and the
outlines and pins are those of 1.1.

Sign-off
--------

Both levels were built from a clean clone of commit ``dbe4386`` with an empty build folder
(``make gds views``, then ``make top_gds``, eight threads, 5 minutes), and ``signoff run
--release`` was run on the lane and, after the lane's PASS, on the top (19 and 32
minutes):

==================================== ========================= ===========================
check                                pgen_lane                 pgen_top
==================================== ========================= ===========================
verdict                              SIGNOFF PASS (28 checks)  SIGNOFF PASS (30 checks)
power (goal)                         12.642 mW (15.0)          262.53 mW (285.0)
die area                             9,134 um2                 133,916 um2 (goal 135,000)
setup, hold (routed, worst mode)     +38.3 ps, +13.1 ps        +10.6 ps, +13.8 ps
IR drop VDD, VSS                     0.26%, 0.25%              0.94%, 1.59%
mutants, all and control             28 of 30, 19 of 20        27 of 30, 19 of 20
faults                               2 of 2                    2 of 2
record (``runs/signoff.csv``)        every figure as recorded  every figure as recorded
==================================== ========================= ===========================

From the reports::

   pgen_top   goals power_mw 262.53 (at most 285)
   pgen_top   goals die_area_um2 1.3392e+05 (at most 1.35e+05)
   pgen_top   output_setup/func/SS 0.010564 ns (at least 0), u_lane7/tx_data[37] to tx_data7[37]
   pgen_top   setup/func/SS 0.018115 ns (at least 0), core_release[11]$_DFF_P_/QN to u_fail_log.u_drain_gate.u_icg/ENA
   pgen_top   hold/func/FF 0.013777 ns (at least 0), fill_data[254] to u_fill.port_data[254]$_DFFE_PP_/D
   pgen_top   ir drop/VSS 1.5946 % (at most 2.5), 11.2 mV at clkbuf_leaf_0_clk_core_column0_out (7.884, 223.02)
   pgen_top   mutants all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   pgen_top   levels pgen_lane build/signoff/pgen_lane/report.json says PASS
   pgen_lane  goals power_mw 12.642 (at most 15)
   pgen_lane  setup/func/SS 0.038319 ns (at least 0), u_eb.g_entry[7].entry[1]$_DFF_P_/QN to u_eb.head[1]$_DFF_P_/D
   pgen_lane  hold/func/FF 0.013052 ns (at least 0), u_seq.decode_expect_q[34]$_DFF_P_/QN to u_seq.expect_prbs_q[9]$_SDFF_PP1_/SI
   pgen_lane  mutants all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)

The figures in ``runs/signoff.csv`` were written by runs with ``--record`` on the dev builds
of commits ``407b7b7`` (lane) and ``558975f`` (top, recorded in ``6b17826``). The clean
checkout rebuilt both levels' synthesized and routed netlists, DEFs, parasitics and the lane's
views bit for bit against those builds, and each release run compared its own figures with
the record. The clone stood outside the project's usual folder, where no locked limits lie
beside it, so the ``lock`` check found nothing to compare there (N/A). ``signoff lock``
passes on the main checkout, whose locked files the clone holds unchanged.

Own checks
----------

The own checks ran on the same build after both release runs, and every one passes:

- scan flush of 2 and 18 chains (longest 4,641 flops) with every gate open in shift;
- four-state reset at both levels;
- flat timing in four sessions, every routed net annotated, the worst port path ``fail_ready``
  at +24.8 ps against the top's own registers (+1.5 ps against every register's mean);
- the clock report (``clk_core`` 454.8 ps and 39.0 ps at SS, 279.7 ps and 28.4 ps at FF;
  ``rx_clk`` 180.7 ps and 12.5 ps at SS, 103.0 ps and 6.2 ps at FF);
- the Gray-bus report (152.8 ps and 6.1 ps at SS, 69.6 ps and 2.6 ps at FF);
- SLVT share 0% at both levels, the lane outline (1:2.999, 55.1%, channels 4.860 um);
- the transmit latency, 6 cycles on every lane in the routed netlists;
- the IR sum, 1.20% (``VDD``) and 1.85% (``VSS``), and the bump check.

``make model_compare`` on the same build gave the table in ``doc/integration.rst``, and
``make handoff`` wrote every view of both levels in 1.5 minutes (the top's abstract 492.048 by
272.16 um). ``make pin_order`` rewrote ``doc/pin_order.rst`` unchanged.

``make ci`` passed from a clean clone of ``dbe4386`` in 18.5 minutes, while the lane's
release run shared the machine.

What was not run or stays open
------------------------------

* Global routing of the top ends with 19 gcell edges over the router's adjusted capacity (3
  in 1.1), in the tree strip over lane 3. Detailed routing closes them with no violation, and
  sign-off's routing, DRC and LVS checks pass. No trial against it was run in this release.
* The SRAMs' clocks are not gated (``runs/power_recovery.rst``).
* Mutants on the new gates survive as the README lists them, among them one real weakness of
  the locked top bench (``IRQ_ENABLE`` is never read after a core reset).
* The bench's open items of 1.0.1 stand as the README lists them.
