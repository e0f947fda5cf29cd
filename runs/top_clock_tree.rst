Top clock tree, routing and GDS
===============================

These runs took the placed top of ``runs/top_place_lane_view.rst`` through ``make top_cts``,
``top_global_route``, ``top_route``, ``top_final`` and ``top_gds``. Each stage writes its
database and DEF under ``build/top``. The lane was routed three times while they went on, and
the top followed each set of its views. The figures are from the last set unless the text
names another. That run read a copy of the views and of the lane's GDS, so that they could not
change under it::

   make top_gds TOP_LANE_VIEWS=build/top_work/views_0801 TOP_LANE_GDS=build/top_work/views_0801/pgen_lane.gds

The clk_core tree
-----------------

``flow/top/cts.tcl`` builds the trunk and the H-tree itself and leaves only the registers'
own trees to the tree builder. Every buffer of the designed part is placed where the plan
puts it:

=====================  ==============================  =========================================
part                   cells                           place
=====================  ==============================  =========================================
trunk                  3 x BUFx16f                     x 251.37, at y 311.3, 268.7 and 224.1 um,
                                                       down the channel between the middle pairs
H-tree                 7 nodes and 2 repeaters,        y 180.6 to 180.9 um, in the strip between
                       BUFx16f                         the lanes (top 177.93) and the program
                                                       buffers (from 183.6)
lane taps              8 x BUFx12                      right above each lane's clk_core pin
column branches        8 x BUFx8                       beside each tap, on the same input
=====================  ==============================  =========================================

Each node stands at the middle of the lane pins below it (251.57, then 128.88 and 374.26,
then 67.54, 190.22, 312.91 and 435.60 um), so that every lane sees the same wire and the same
five buffers from the centre. The two spans from the centre are 122.7 um and get a repeater
halfway. Each column branch carries that column's two program buffers and every register of
the top that stands over the column, the north band and the fail logs included. The tree
builder then built a register tree under each branch and the pclk tree
(``clock_tree_synthesis -clk_nets``).

The registers are balanced to the lanes' own registers. The target of a column is the
arrival at its lane's pin plus the lane's internal latency at that pin's slew, read from the
lane view's clock tree arcs (129.3 ps at 17.5 ps). A column that arrives early gets delay
cells between the tap and its branch. In a first run the branch hung behind the tap, and the
registers came 17 to 53 ps late, which no delay cell can mend::

   column 3: lane pin 268.0 ps, target 396.4 ps, registers 439.2 ps, 0 delay cells more
   column 5: lane pin 267.5 ps, target 395.9 ps, registers 449.1 ps, 0 delay cells more

With the branch buffer beside the tap, the columns' means lie between 6 ps early and 21 ps
late, within one delay cell of the target, so none was added::

   column 4: lane pin 269.1 ps, target 398.5 ps, registers 392.0 ps, 0 delay cells more
   column 5: lane pin 268.8 ps, target 398.2 ps, registers 419.5 ps, 0 delay cells more

On the second set of views one column came 19 ps early and got a delay cell, which gave
35 ps rather than the 20 ps planned.

Arrivals on the final extracted wires, slow corner, from the clk_core port:

==============================  ===========================  ===========
sinks                           arrival                      spread
==============================  ===========================  ===========
lane clk_core pins (8)          264.7 to 274.1 ps            9.4 ps
lane registers (view)           384.0 to 413.4 ps            29.4 ps
top registers (2,471)           380.8 to 419.0, mean 397.5   38.2 ps
SRAM clock pins (18)            364.3 to 417.0, mean 391.1   52.7 ps
==============================  ===========================  ===========

The lanes' registers are the pin arrival plus the view's earliest and latest register at that
slew (119.3 and 139.3 ps). The insertion to the latest lane register is 413 ps against the
595 ps allowed, and the lanes' pins lie within 9.4 ps of each other against the 100 ps allowed.

Scan enable into the pclk registers
-----------------------------------

After the first tree the worst path was ``scan_en`` to the SE pins of the APB registers, at
-259 ps::

   0.0  442.5 v input external delay
        672.6 v u_apb.req_addr[5]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)
      470.0  470.0   max_delay

In the flow's own mode ``scan_en`` is free and timed against the mean arrival of clk_core,
which is 442 ps once the tree is built, and the clk_core to pclk crossing bound of 470 ps
counts that into the port's delay. The pclk registers take ``scan_en`` as a static level, and
hold from clk_core into pclk is cut already, so the SDC cuts setup from ``scan_en`` into pclk
as well, in the flow mode alone. The sign-off modes hold ``scan_en`` by case analysis and
never read that line.

Receive data hold in scan shift
-------------------------------

Sign-off's timing checks on the final layout of the second set of views passed every
functional item and failed hold in scan shift alone::

   signoff run signoff/pgen_top.toml --only slack,clocks,electrical -D lane=build/top_work/views_0744
   fail hold/scan_shift/SS: -0.062184 ns (at least 0), rx_data1[12] to u_lane1/rx_data[12];
        320 of 9192 endpoints miss, by 19.38 ns in all

In scan shift the receive data may change at the clock edge (``-min 0``), and the lane's view
asks for 68.5 ps of hold at its pin. The flow repaired hold with the functional 200 ps, so
the 320 receive bits had only their port buffer. The flow's own mode now takes 0 ps as the
earliest change of ``rx_data``, which covers both sign-off modes, and hold repair pads those
paths (1,502 more hold buffers after the tree). Their functional setup slack at the lane pins
was 170 ps or more, so the padding costs no path.

Stages
------

Both corners from the tree on (SS and FF cells, the SRAMs' typical view derated, the lane's
slow and fast views):

===================  ===================  ===================  ==================  ============
stage                setup WNS / TNS      hold WNS             routing             cells
===================  ===================  ===================  ==================  ============
placed (ideal)       -9.1 / -342.7 ps     --                   --                  21,880
tree, repaired       +10.6 / 0 ps         +7.9 ps              --                  23,430
global route, raw    -34.7 ps             +1.7 ps              18 tracks over      --
global route, rep.   +36.8 / 0 ps         +8.3 ps              on 18 edges         26,920
detailed route       --                   --                   0 violations        26,920
final, extracted     +37.3 / 0 ps         +3.5 ps              check_wiring clean  26,920
===================  ===================  ===================  ==================  ============

The worst final paths are ``tx_data2[32]`` (+37.3 ps) and ``u_fail_log.record[12]`` (+44.5 ps,
a lane's fail record into the fail log) for setup, and ``u_fill.port_data[205]`` (+3.5 ps,
from the ``fill_data`` port) for hold. On the earlier sets of views the final layout ended at
+17.9 and +4.5 ps setup and +12.9 and +8.5 ps hold.

Hold repair after the tree added 2,649 buffers, and 637 more at global routing. Receive data,
scan inputs and SRAM data inputs lead the hold list. Repair on the global routes also added
4,075 buffers on nets over the macros and removed 1,331 again in setup repair. The global
router's 18 edges over their adjusted capacity all kept free tracks (tightest area 104% of
what detailed routing can fill, at (213, 181) um, at the foot of the program buffers), and
detailed routing ended with no violation. Signals use M2 to M7 (``check_top_floorplan.py``
passed on ``final.def``), and M8 and M9 carry only the supply mesh.

Sign-off timing
---------------

Sign-off's timing checks on the final layout of the last views passed, both modes at the
slow, typical and fast corners::

   signoff run signoff/pgen_top.toml --only slack,clocks,electrical -D lane=build/top_work/views_0801
   PASS  electrical   13 of 13 items passed, 324 s
   PASS  slack        48 of 48 items passed, 324 s
   PASS  clocks       16 of 16 items passed, 557 s
   figures: period_ns=0.941 setup_slack_ns=0.037445 hold_slack_ns=0.008915

=========================  ===================  ===================  ===================
sign-off figure            second views,        second views,        last views
                           before the fix       after the fix
=========================  ===================  ===================  ===================
setup slack                +15.9 ps             +5.0 ps              +37.4 ps
hold slack                 -62.2 ps (shift)     +10.4 ps             +8.9 ps
clock skew                 --                   27.1 ps              32.0 ps
clock slew                 --                   25.7 ps              27.5 ps
=========================  ===================  ===================  ===================

We have not reconciled sign-off's latency figure (0.269 ns) with the table of arrivals above,
which gives the late arrivals at the registers' clock pins (mean 397.5 ps).

GDS
---

``flow/top/gds.py`` streams ``final.def`` out with KLayout, with the kit's cell layouts and the
lane's GDS merged in::

   build/top/final.gds: 313 cells, top pgen_top; without a layout: fakeram_256x128, fakeram_256x64

The SRAMs have no layout in the kit and stay empty cells. Without the lane's GDS the step
stops (``FAIL no layout for ... pgen_lane``, exit 1).

Not checked
-----------

No whole sign-off run was made on this layout, so DRC, LVS, drop, power, crossings and the
levels check are open. Slack, clocks and electrical were judged by sign-off as above, with the
lane timed by its views as given, not flat.
