Top area recovery: the outline without the north band
=====================================================

Release 1.0.1's top was 492.048 by 311.04 um (153,047 um2). The 44 um band north of the
program buffers held only the two fail logs at its west end and the fill staging in its
middle, and the top's cells filled 4% of it. The new outline drops the band: the fail logs
stand one on the other at the west end of the buffer row, and the top is 492.048 by 272.16 um
(133,916 um2, 12.5% less; the goal is 135,000 um2). The width is set by the lane row, which is
unchanged, and the height by the lane row, the buffer row and three strips of rows. The
specification's "Floorplan" section gives the stack.

Every trial below ran the top's flow from the floorplan through global routing on the
signed-off lane's views, at eight threads, and was judged there on the global router's
overflow, the congestion report and the slack after the stage's repair. The rows are in
``runs.csv``.

Trials
------

==================== ================================================= ============ ============== =====================================================
trial                change from the one before                        overflow     setup / hold   what the reports showed
                                                                       (edges)      after repair
==================== ================================================= ============ ============== =====================================================
first stack          logs west in a 10.8 um channel, pairs 6.48 um     60 (first    +31.4 / +11.7  horizontal overflow in the 5.13 um strip over the
                     apart, tree strip 5.13, north strip 6.72 um       route)       ps             lanes (x 120 to 240) and on M6 over lane 3's west
                                                                                                   buffer, where its read bus crosses to the pins
tree strip 7.29      north strip 4.56 um, log channel 8.64 um, pairs   37           +41.4 / +9.4
                     4.32 um apart
tree strip 9.45      port strip 6.48 to 4.32 um                        21           +30.6 / +10.9  every edge one track over, at the foot of the strip
                                                                                                   over the lanes' north pins
port strip 2.16      tree strip 11.61 um                               stopped      -349 / -288    the RX inputs' hold cells no longer fit beside their
                                                                                                   pins, and placement split the fail log's counters
north margin 1.08    tree strip 11.61, north strip 4.29, margin 1.08   28           +1.4 / +8.1    die 134,314 um2; the overflow moved under the fill
                                                                                                   ports and stayed at the strip's foot
logs east            logs at the east end, fail stream on the east     18           +38.5 / +8.2   pairs over their lanes' read pins; no gain, and it
                     edge, pairs over the read pins                                                moves the fail stream and clock ports; not kept
pin-edge keep-out    1.08 um placement blockage over each lane         2            -21.4 / +11.6  the last edges at lane 3's configuration pins; repair
                                                                                                   left a miss; not kept
logs abutted         tree strip 9.45 stack, logs abutted, both R0      21           (routed)       3 router violations: the upper log's ``rd_out[0]``
                                                                                                   sits 0.05 um from its bottom edge, inside its VSS
                                                                                                   stripe, and the lower log's obstruction blocks it
upper log mirrored   mirrored and abutted                              35           (routed)       1 router violation, M4 spacing between the two logs'
                                                                                                   obstructions at the seam
final                mirrored, 0.072 um above the lower log            3            +27.4 / +10.0  routed clean
==================== ================================================= ============ ============== =====================================================

The overflow counts the gcell edges over the router's adjusted capacity after the stage's
repair. The global router reports every one of them with free tracks, and its tightest area
in the final run is 98% of what detailed routing can fill, at the foot of the tree strip over
lane 3's read pins (180.1 to 182.4, 172.1 to 174.4 um). Release 1.0.1's top left 500 edges
over at the same settings (40 in its first route) and routed clean too. A global-routing
adjustment of 0.2 instead of 0.25 on M4 to M7 was tried on the 9.45 um stack and left 8 edges
on M2 and M4; it only moves the yardstick, so it was not kept. The final run therefore did not
reach zero overflow: three edges, each one M2 track over, went to detailed routing, which
ended with no violation.

The congestion came from where the buses leave the lanes. Each lane's north edge carries its
read bus (x 1.2 to 24.4 um from its west edge), its configuration and status pins and its
64-bit fail record bus, and the buses to the register file and the fail log run west along
the strip, buffered every 20 um or so, with their buffers in the strip's lowest rows. Above
the row only M6 runs horizontally over the memories. A taller strip moved the overflow from
the strip's middle to its foot but not out of it, and neither moving the pairs over the
read pins nor keeping cells off the pin edge removed the last few edges.

Before and after
----------------

Figures of the top's sign-off runs on the routed layouts of release 1.0.1 and of commit
``16ffb31`` (the same layout as release 1.1, ``runs/release_1_1.rst``), of the own checks on
those builds, and of ``scripts/top_density.py`` on the routed DEFs.

=========================================== ========================== ==========================
figure                                      1.0.1                      1.1
=========================================== ========================== ==========================
die                                         492.048 x 311.04 um        492.048 x 272.16 um
die area                                    153,047 um2                133,916 um2
core area                                   149,596 um2                130,633 um2
top's cell area (placed cells)              4,031 um2 (35,613)         3,884 um2 (34,314)
cell density, buffer row                    12.8% of 18,497 um2        13.9% of 17,094 um2
cell density, tree strip                    22.3% (5.13 um)            18.0% (9.45 um)
cell density, band or north strip           4.2% (44.4 um band)        20.2% (4.56 um strip)
cell density, port strip                    6.8% (6.48 um)             10.6% (4.32 um)
routed wire                                 442,000 um                 441,487 um
M4 / M6 / M7 wire                           100,833 / 103,771 /        105,813 / 99,360 /
                                            23,271 um                  25,564 um
vias                                        293,304                    282,716
global route, edges over (first / final)    40 / 500                   4 / 3
global route, tightest area                 105%                       98%
power (workload, TT)                        309.3 mW                   309.5 mW
IR drop, top, VDD                           1.03% (7.2 mV)             1.16% (8.1 mV)
IR drop, top, VSS                           1.52% (10.6 mV)            1.95% (13.7 mV)
IR sum with the lane, VDD / VSS             1.33% / 1.80%              1.46% / 2.24%
``clk_core`` insertion, SS / FF             423.3 / 268.2 ps           403.0 / 253.6 ps
skew over the lanes' registers, SS / FF     17.1 / 15.9 ps             15.8 / 15.1 ps
=========================================== ========================== ==========================

Worst slack of the top's sign-off by class (mode func):

================ ============================================= =============================================
class            1.0.1                                         1.1
================ ============================================= =============================================
setup SS         +57.8 ps, ``fail_ready`` input                +41.0 ps, ``u_lane7/fail_rec_data[9]`` to
                                                               ``u_fail_log.record[9]``
output setup SS  +39.2 ps, ``tx_data2[21]``                    +28.9 ps, ``tx_data0[22]``
hold SS          +48.0 ps, a scan shift path in ``u_fill``     +46.9 ps, a scan shift path in ``u_bank4``
hold FF          +14.1 ps, a scan shift path in ``u_bank4``    +14.6 ps, a scan shift path in ``u_fill``
output hold FF   +13.5 ps, ``tx_data5[17]``                    +15.1 ps, ``tx_data4[3]``
================ ============================================= =============================================

The worst output, ``tx_data0[22]``, has 10.3 ps less than 1.0.1's worst (``tx_data2[21]``).
On both, the routed ECO put a hold buffer for the fast corner's output hold. On
``tx_data0[22]`` it is a BUFx2 after the port buffer that drives the port's 5 fF itself (42 ps
at SS), where 1.0.1's stood ahead of the port buffer, so the lane pin to port delay grew from
460.2 to 470.0 ps, against a capture clock that moved with the launch. The worst path into a
register is now lane 7's fail record bus, which crosses the die to the collection registers at
the west end along the tree strip and over the row.

The named port paths, with the top's own registers as the reference (flat timing, func SS,
routed), against their budgets of 425 ps (fill) and 395 ps (fail stream and
``global_start``):

============================== ============= ============= ===========================
path                           1.0.1         1.1           placed, ideal clocks, 1.1
============================== ============= ============= ===========================
``fill_data`` inputs           +204.1 ps     +193.8 ps     +262.2 ps
``fill_ready`` output          +148.9 ps     +53.6 ps      +77.0 ps
``fail_ready`` input           +38.4 ps      +87.6 ps      +107.1 ps
``fail_data`` outputs          +202.8 ps     +223.7 ps     +261.6 ps
``global_start`` input         +206.2 ps     +148.6 ps     +194.8 ps
============================== ============= ============= ===========================

``fill_ready`` lost most: its register now stands in the 4.56 um north strip among the fill
port registers rather than in the old band, 95 ps closer to its budget, still with 53.6 ps to
spare. The fail stream gained, since the logs now face the west-edge ports. Placed timing at
func SS, with the scan flops, clock gates and uncertainty in, was -12.6 ps (1.3% of the
period; 1.0.1 placed at -11.7 ps).

The top's worst ``VSS`` point moved from the fail log's SRAM in the old band to a clock
leaf buffer of lane 0's column in the west channel beside the logs (8.1, 223.0 um), the
point farthest from a ``VSS`` bump column, which now starts at x = 50 um. The maps are
``pgen_top_ir_vdd.png`` and ``pgen_top_ir_vss.png`` (``scripts/ir_map.py``, red at the worst
drop). The bumps were derived again for the new outline (``make top_bumps``): 50 ``VDD``
and 45 ``VSS`` bumps, against 60 and 54 before.

What limits the outline
-----------------------

The lane row (165.51 um) and the buffer row (84 um) are fixed, and the memories must start on
the 2.16 um grid that keeps their M4 pins on tracks. The three strips then went as far as the
reports allowed: the port strip to 4.32 um, where the RX inputs' hold cells still fit; the
tree strip to 9.45 um, since less left more edges over on the buses leaving the lanes; and
the north strip to 4.56 um, since less moved the overflow under the fill ports. The width is
the lane row's, eight lanes at a 60.048 um pitch with 8.64 um of margin at the west end and
7.88 um at the east end.

The lane was rebuilt from the same files and gave the same netlist, DEF, parasitics and views
bit for bit.
