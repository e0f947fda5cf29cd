First routing of the lane
=========================

``make route`` takes the lane from the clock tree through global routing, repair on the
global routes, detailed routing on M2 to M6 (clocks on M4 to M6), filler cells, and an
extraction of the routed wires with the platform's rules; ``make gds`` merges the kit's cell
layouts into the final DEF. Timing below is at the slow and the fast corner in one session,
with 5% derates and the constraints read after the tree.

Global routing
--------------

The global route was judged before any detailed routing. Its extra passes cleared the
overflow of the first routes, and 21.6% of the tracks are used. The final layout gave::

   [INFO GRT-9038] Overflow of the first routes: 99 tracks on 83 gcell edges, 1 edges short of tracks.
   Total          1175709        253521           21.56%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (6.8, 149.3) (9.1, 151.6) um: 84% of what detailed routing
   can fill; 0.0% of the die is above 100%.

No setup repair was needed on the global routes. The detailed route closed with no
violation::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 146981 um.
   Total number of vias = 303767.
   [INFO DRT-9905] check_wiring: 0 faults.

Hold margin
-----------

The first pass repaired hold 8 ps past zero. Extraction of the routed wires took 5.6 ps of
that, and left the north-edge inputs into ``u_seq.input_word_q`` at +4.9 ps. Flat timing at
the top can read hold inside a block a few ps worse still, so the repair now aims 15 ps
past zero, after the tree and again on the global routes. That cost 150 more hold buffers
and 12 um2.

Port buffers
------------

The sign-off check ``electrical:port_buffers`` wants a buffer at every pin that switches.
The first run failed it on 16 inputs whose nets reached logic straight from the pin
(``cfg_addr``, ``cfg_wr_en``, ``core_rst_n``, ``rx_rst_n``, ``scan_en`` and others), and
after we buffered the inputs, later runs found ``tx_fwd`` (driven by the clock gate),
``stat_running`` (a NAND2 in the netlist) and ``rx_rst_n`` again, because repair had taken
its buffer out and hung the reset synchronizer on the pin. The floorplan now buffers every
input and output with ``buffer_ports``, adds the buffers of the two ``scan_in`` pins (which
drive nothing before the stitch) and of ``scan_en`` (held by case analysis) by hand, and
marks each net between a pin and its buffer dont_touch, the clock pins aside. The scan
stitch starts each chain behind its ``scan_in`` buffer. The ``tx_fwd`` buffer stands fixed
beside the clock gate at the pin. The buffers also delay the north-edge inputs, so hold
repair needed fewer cells, and setup came out better on the whole.

Final layout
------------

While we worked, the RTL changed (``bond_release`` is acted on in the cycle that the top
samples ``bond_ready``), and synthesis gave 25,661 cells where it had given 25,560. Sized
from the scan netlist, the outline grew to 56.484 x 169.560 um. The top already places with
the routed lane's abstract, so the floorplan now keeps the outline of the first routed pass,
56.430 x 169.290 um (619 rows of 1,005 sites), and prints what the netlist would ask for.

============================ =========== =========== =========== ===========
figure                       hold margin hold margin inputs      final
                             8 ps        15 ps       buffered
============================ =========== =========== =========== ===========
synthesized cells            25,560      25,560      25,560      25,661
setup WNS, placed            +40.0 ps    +40.0 ps    +49.7 ps    +43.0 ps
hold WNS, placed, ideal      -6.7 ps     -6.7 ps     +18.7 ps    +20.3 ps
setup WNS, clock tree        +31.0 ps    +31.0 ps    +34.1 ps    +31.3 ps
hold WNS, clock tree         +8.3 ps     +15.0 ps    +15.0 ps    +15.0 ps
setup WNS, global routes     +18.4 ps    +18.0 ps    +33.3 ps    +32.4 ps
hold WNS, global routes      +10.6 ps    +15.1 ps    +15.0 ps    +15.0 ps
global route overflow        0           0           0           0
router violations            0           0           0           0
setup WNS, extracted         +23.9 ps    +23.9 ps    +37.2 ps    +34.7 ps
hold WNS, extracted          +4.9 ps     +10.9 ps    +12.7 ps    +12.6 ps
setup and hold TNS           0           0           0           0
hold buffers                 590         740         555         599
cell area, routed            4,840 um2   4,852 um2   4,841 um2   4,889 um2
============================ =========== =========== =========== ===========

The extracted figures are our flow's, at the slow and the fast corner in one session. The
sign-off run extracts afresh and reads each mode and corner alone (``lane_signoff_full.rst``).

On the final layout the worst setup path after extraction is the read of an elastic buffer
word across the clocks, under the 470 ps bound, at the slow corner::

   122.7  122.7 ^ u_eb.array[10][25]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   ...
    17.1  414.2 v _33693_/Y (OAI21x1_ASAP7_75t_R)
   470.0  470.0   max_delay
    34.7   slack (MET)

The worst path of ``clk_core`` alone (+41.6 ps) is the register read from the ``cfg_addr``
pins, eight cells after the port buffer.

The routed cells come to 4,889 um2, 53.9% of the rows, which is 8% over the scan netlist,
the low end of the 8 to 24% that sized the outline. We left the outline as it is, since the
top already places with it. A later pass could shrink it by about 7% in area.

Not checked here: DRC and LVS of the GDS, IR drop and power, which the sign-off run judges
(``lane_signoff_full.rst``).
