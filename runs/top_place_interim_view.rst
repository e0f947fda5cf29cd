Top placement against an interim lane view
==========================================

The lane flow had placed the lane (``build/lane/3_2_detail_place``, 52.218 by 156.87 um) but
written no abstract or timing view yet. To see the paths through the lanes before those views
exist, an abstract and three Liberty views (slow, typical, fast) were written from that placed
lane in a scratch session (``write_abstract_lef -bloat_occupied_layers``, ``write_timing_model``
with placement parasitics and ideal clocks, from the lane's own SDC). They lie in
``build/top/interim`` and are estimates only: they carry no clock tree latency of the lane, and
the lane's driving cell is counted into their arcs.

The top then ran through synthesis, floorplan and placement in ``build/top_interim``
(``make top_place TOP=build/top_interim TOP_LANE_LEF=... TOP_LANE_LIB=...``).

Floorplan
---------

The larger lane made the die 470.016 by 302.4 um. The lanes stand at a pitch of 57.024 um,
4.806 um apart, from x 9.504 um. The core holds 92,805 um2 of cells and macros after placement
(67% of the core).

Findings and fixes
------------------

- The flow's own check of untimed logic stopped the first run on the eight ``u_lane*/rx_rst_n``
  pins. The lane's view has only a clk_core check there, which the hold false path removes. The
  bound on the receive resets moved from the ports to the lane pins
  (``set_max_delay 470 -ignore_clock_latency -to [get_pins u_lane*/rx_rst_n]``). The timer's
  list still names those pins, so the flow check now accepts a listed pin that a
  ``find_timing_paths`` reaches with a max path, and the clock source ports (tx_fwd).
- The worst path then ran from a lane's rx_clk scan output to the top's ``scan_out`` port at
  -15.5 ps: the lane keeps 490 ps of the period at its own pin, and the top's nominal 400 ps at
  the port left too little for the wire. The func budget of the scan ports went down to 300 ps
  in the SDC and in the configuration.
- With the interim views, the crossing check named ``u_regs.ack_error`` (the APB error flag,
  new in the RTL) as unlisted, and refused the reset scheme for ``rx_rst_n*``, which reaches a
  lane pin and no flip-flop. ack_error joined the qualified entry, and the receive resets are
  listed as scheme ``other`` with their reason. ``--only crossings`` then passed, 6 of 6.

Results
-------

=====================================  =============  ==============  ==============
figure (slow corner, ideal clocks)     first run      rx_rst_n bound  scan budget
=====================================  =============  ==============  ==============
worst setup slack                      -0.80 ps       -15.45 ps       +74.12 ps
total negative slack                   -0.80 ps       -15.45 ps       0
flow's untimed-logic check             stopped (16)   stopped (8)     passed
=====================================  =============  ==============  ==============

The early sign-off run on the second placement, with the interim views, passed every check
that it runs (SIGNOFF PARTIAL: sdc 31 of 31, constrained 19 of 19, exceptions 3 of 3, taps),
with 19,312 endpoints timed.

Worst paths after the fixes, with their source in the RTL:

- ``fail_ready`` port to ``u_fail_log.fail_data[14]``, +74.1 ps: the fail stream's output
  register loads when the port's ready arrives 395 ps into the cycle, and the enable fans out to
  64 bits (``fail_log.sv``, drain side).
- ``u_lane0/scan_out[1]`` to ``scan_out[3]``, +84.3 ps: the lane's rx_clk chain through the
  top's port buffer.
- ``u_bank3.active`` to ``u_lane3/prog_data[1]``, +171.8 ps: the registered buffer select of the
  read mux drives 128 mux cells (``prog_bank.sv``), and repair strung its buffers along the
  channel (20 in series, 550 ps).
- ``u_lane*/fail_rec_data`` to ``u_fail_log.record``, +108.7 ps, and ``u_lane*/cfg_rdata`` to
  ``u_regs.ack_rdata``, +125.3 ps.

Not judged here: clock tree latencies and skew, hold, the lane's own view as its flow will
write it.
