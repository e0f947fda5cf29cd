Top floorplan and placement on the stand-in lane abstract
==========================================================

The lane had no abstract yet, so the top was floorplanned and placed with a stand-in made by
``flow/top/lane_standin.py`` from the ports of ``rtl/pgen_lane.sv`` at the planned outline of
49 by 147 um (48.978 by 146.88 um on the site and row grid). The stand-in has the PHY pins on its
south edge (TX group west of RX group, clocks in the middle of their group), all other pins on
the north edge, M6 supply stripes and obstructions on M1 to M6. It has no Liberty view, so paths
into and out of the lanes were not timed in this run.

Synthesis of the top with the lanes as black boxes gave 9,976 cells, of which 26 are the lanes
and SRAMs, so the top's own logic is 9,950 cells (2,568 registers, 24,817 um2 with the macros).

Floorplan
---------

The die came out at 470.016 by 291.6 um. The stack from south to north is a 6.48 um strip of
rows for the PHY port buffers, the lane row at y 8.64 um (pitch 53.568 um, 4.59 um between
lanes), the sixteen program buffers at y 159.84 um and the two fail logs at y 246.24 um in the
north band. All 664 PHY ports sit right under the lane pins that they reach.

Three faults of the first grid were fixed before placement:

- The SRAM macro grid had only M5 straps, tied to M7 by a via stack through M6. pdngen dropped
  all of those stacks (PDN-0195) and cut every SRAM off its net (PSM-9098: 16 parts with block
  pins on VDD). The SRAM grid now has its own M6 straps and connects M4-M5, M5-M6 and M6-M7.
- The rows next to the lanes had rails without a via up (PDN-0257), since the lane grid's halo
  of 1 um stopped the straps short of them. The macro grid halos went down to 0.5 um and the
  row halo in y up to 1.35 um.
- The V6 cuts of the M6-M7 connections warned on their pitch (PDN-9520), so those connects
  take a cut pitch of 0.34 by 0.08 um.

``check_power_grid`` then reported "All shapes on net VDD are connected" and the same for VSS.
The check stops the flow on a real fault: with the SRAM grid's M6 straps and their M5-M6
connection taken out of a copy of ``pdn.tcl``, the floorplan ended with
``[ERROR PSM-0069] Check connectivity failed on VDD`` (18 SRAMs cut off). Its PSM-0038
warnings on single SRAM supply stripes that no strap crosses are no fault, since the net is
still reported connected.

Scan
----

odb's ``swapMaster`` refused DFFHQNx1 to SDFHx1 ("Failed(termSize) to swap"), since the pin
counts differ. The flop is now rebuilt as SDFH under the register's own name with its CLK, D and
QN nets. 2,554 flops were swapped; chain 0 (clk_core) holds 2,467 and chain 1 (pclk) 87 after
stitching by location. The 14 synchronizer flops keep their asynchronous clear and stay out.

Placement
---------

=============================  =============
figure                         placed
=============================  =============
worst setup slack, slow        +69.9 ps
total negative slack           0
worst path                     ``u_fail_log.kept[25]`` counter, 801.7 ps of 871.6
slew faults                    73 drivers, all on lane outputs (no view)
=============================  =============

``scripts/check_top_floorplan.py`` passed on the placed DEF, and traced both chains from
``scan_in`` to ``scan_out`` (2,467 and 87 flops). It failed, as it should, on three damaged
inputs. A copy of the DEF with lane 3's west buffer turned to R0, lane 5 moved 2.6 um east and
``fill_data[7]`` moved to the west edge gave::

    FAIL program buffers of lane 3 (N, N) do not face each other
    FAIL port fill_data[7] is on the west edge, not the north
    FAIL port tx_data5[0] at x 292.43 is not under lane 5

A copy with one SI pin taken off its net gave
``FAIL scan chain 1 does not run from scan_in[1] to scan_out[1]``, and a copy of
``flow/top/place.tcl`` that routes signals up to M8 gave ``FAIL signal routing reaches M8``.

Not checked in this run: any path through a lane, clock tree, hold, routing.
