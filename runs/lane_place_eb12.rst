Placement of the lane at EB_DEPTH 12
====================================

With ``EB_DEPTH`` at 12 and the 16-word expect queue, we rebuilt the lane from the RTL with
``make``. The floorplan sizes the outline from the scan netlist, so the lane shrank with it::

   Note: [FLOW-040] 25560 cells, 6849 of them registers, area 4035.1; the clock of 941 ps
   is met with 1 ps to spare, by an estimate of the layout
   Lane outline: scan netlist 4533.7 um2, core 9067.4 um2 needed, die 56.430 x 169.290 um,
   619 rows of 1005 sites
   Scan flops: 6824 swapped, 16 synchronizer stages kept plain

The floorplan check passed all its items on the placed DEF::

   PASS  outline: 56.430 x 169.290 um, height over width 3.000 (target 3)
   PASS  utilization: 52.1% of 9070 um2 of rows; 58% routed after 8 to 24% growth needs
         46.8 to 53.7% now (sized for 16%)
   PASS  scan chain 0: 4637 flops from scan_in[0] to scan_out, clocked by ['clk_core']
   PASS  scan chain 1: 2187 flops from scan_in[1] to scan_out, clocked by ['rx_clk']
   PASS: 0 checks failed

Timing is at the slow corner with placement wires and ideal clocks, as in the earlier runs.

======================= ================ ================
figure                  EB_DEPTH 16      EB_DEPTH 12
======================= ================ ================
synthesized cells       27,268           25,560
registers               7,037            6,849
scan netlist area       4,697 um2        4,534 um2
die                     57.4 x 172.3 um  56.43 x 169.29 um
placed cells            not counted      28,841
placed utilization      52.1%            52.1%
setup WNS, all groups   +15.6 ps         +42.4 ps
setup WNS, clk_core     +36.7 ps         +42.4 ps
setup WNS, crossings    +15.6 ps         +60.2 ps
setup WNS, rx_clk       +183.2 ps        +192.0 ps
setup TNS               0                0
hold WNS, ideal clocks  -6.71 ps         -6.62 ps
======================= ================ ================

The read of the elastic buffer's word under the 470 ps crossing bound, which set the worst
slack at a depth of 16, now has 60 ps to spare, since its read mux has 12 inputs. The worst
path is now in the sequencer, from ``u_seq.last_read_q`` to ``u_seq.fetch_slot_q``.

The clock tree stage later fixed the ``tx_fwd`` clock gate beside its pin in the floorplan
(see ``lane_clock_tree.rst``). That placement gave +40.0 ps and -6.73 ps of hold with ideal
clocks, and every item of the floorplan check passed again. The views of this placed lane
went to the top first (``lane_views.rst``).

Later the floorplan gained port buffers, and the RTL change to ``bond_release`` gave 25,661
cells. The outline now stays at this run's 56.430 x 169.290 um (``lane_route_first.rst``),
and the floorplan check passed all its items on that placement too (52.5% of the rows, with
+41.7 ps setup and +20.6 ps hold with ideal clocks).
