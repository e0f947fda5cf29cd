Whole sign-off of the routed lane
=================================

The routed lane was signed off whole, in both modes at the SS, TT and FF corners, with::

   signoff run signoff/pgen_lane.toml --out build/signoff_lane_full -j 8 --record

A whole run took 15 to 22 minutes. It ran four times, because each of the first three found
a layout fault that the flow then mended, and because the first run's files changed under
it. The last run judged the files that ``[files]`` names now, and every check of the layout,
timing and logic passed::

   PASS  electrical   13 of 13 items passed, 157 s
   PASS  slack        42 of 42 items passed, 161 s
   PASS  lvs          7 of 7 items passed, 164 s
   PASS  routing      6 of 6 items passed, 512 s
   PASS  equiv        5 of 5 items passed, 514 s
   PASS  clocks       16 of 16 items passed, 520 s
   PASS  drc          3 of 3 items passed, 786 s
   PASS  ir           2 of 2 items passed, 860 s
   SIGNOFF FAIL pgen_lane (not signed off): 24 passed; failed: bench, coverage, gatesim

Runs
----

The first run read the layout with the 15 ps hold margin. About 18 minutes in, another
``make`` in the same tree rebuilt the lane with our half-finished port-buffer scripts, so
the later checks read newer files than the early ones, and the recorded input hashes are
the newer files'. Its results still showed two faults of ours: ``prog_data[127:126]``, the
reserved bits of the program word, were unread inputs not listed (now under ``[[allow]]``
in ``signoff/pgen_lane.toml``), and 16 inputs had no port buffer. In the other runs the
layout, the netlist and the RTL stayed as they were, which we checked by their hashes before
and after. The bench's files changed during the third.

================ ========== ========== ========== ==========
check            first      second     third      last
================ ========== ========== ========== ==========
synthesized      25,560     25,560     25,661     25,661
structure        FAIL       PASS       PASS       PASS
electrical       FAIL (16)  FAIL (1)   FAIL (2)   PASS
slack            PASS       PASS       PASS       PASS
clocks           PASS       PASS       PASS       PASS
drc, lvs         PASS       PASS       PASS       PASS
equiv, rtl       PASS       PASS       PASS       PASS
bench            PASS       PASS       PASS       FAIL
gatesim          FAIL       FAIL       FAIL       FAIL
record           ERROR      N/A        N/A        N/A
setup WNS        +32.3 ps   +38.8 ps   +36.0 ps   +37.3 ps
hold WNS         +1.2 ps    +2.7 ps    +2.0 ps    +4.7 ps
================ ========== ========== ========== ==========

The ``electrical:port_buffers`` faults and their cure are in ``lane_route_first.rst``.
``record`` wanted a row in ``runs/signoff.csv``, which the later runs wrote with
``--record``.

Figures of the last run
-----------------------

======================== ================================================
figure                   value
======================== ================================================
setup WNS                +37.3 ps (func, SS); +142.7 ps TT, +187.1 ps FF
hold WNS, func           +32.1 ps SS, +22.2 ps TT, +13.2 ps FF
hold WNS, scan_shift     +4.7 ps (FF), ``rx_data`` into ``u_rx_align.port_q``
clk_core arrival (mean)  144.8 ps SS, 106.2 ps TT, 85.1 ps FF
rx_clk arrival (mean)    121.0 ps SS, 88.8 ps TT, 71.1 ps FF
clock skew               11.2 ps
port registers           5.6 ps (clk_core) and 1.2 ps (rx_clk) off the mean at most
clock slew, TT           25.3 ps (at most 60)
cells placed             28,539, 4,835 um2, 53.9% of the core
wire                     146,981 um, 303,767 vias, 0 router violations
DRC                      0 (13,569 markers of the kit's stock rules not judged)
IR drop                  0.32% (limit 0.5%)
power                    17.6 mW on the bench workload
======================== ================================================

The tightest hold is in scan_shift mode, where ``rx_data`` has a minimum input delay of 0
against the ``rx_clk`` mean arrival instead of the 200 ps of func mode. The flow repairs
hold in func mode only, so these paths keep what the port buffers and the func repair gave
them.

What fails
----------

These rows stand in ``signoff/pending``. None of them is in the layout.

``gatesim``
   All 24 runs, on the synthesized and on the final netlist, fail from random and all-ones
   starts with ``BENCH FAIL tx: cycle 0: program read of 1:70 while no program plays``. The
   transmit check looks at ``prog_rd_en`` from cycle 0, and the bench takes fail records
   from cycle 0 (``fail record 0 taken in cycle 0``), before reset has acted. The bench has
   to ignore both until reset.

``bench`` and ``coverage``
   ``test=reset_core,ppm=-5300`` stopped with ``cycle 2013: prog_addr moved from b1 to 00
   with no read``. The earlier three runs passed this test, and the bench and its cases were
   changed between them and the last. Coverage is not measured while a run fails.

Not judged here: flat timing of the top with the lane's netlist and parasitics, and the
scan shift of the chains, which the sign-off run does not trace.
