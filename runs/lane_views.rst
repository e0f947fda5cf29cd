Views of the lane for the top
=============================

The top places and times the eight lanes by an abstract and a timing model of the lane.
``make views`` writes them into ``build/lane/views``:

========================== ====================================================
file                       content
========================== ====================================================
``pgen_lane.lef``          abstract, 56.43 x 169.29 um, signal pins on M5, VDD and
                           VSS as the 16 M6 straps of each, M1 to M6 blocked
``pgen_lane_slow.lib``     timing model at SS (library ``pgen_lane_slow``)
``pgen_lane_typical.lib``  timing model at TT (library ``pgen_lane_typical``)
``pgen_lane_fast.lib``     timing model at FF (library ``pgen_lane_fast``)
========================== ====================================================

Each timing model is written in a session of its own with only its corner's libraries
loaded. With several corners in one session, every model would take the slow corner's
clock-to-output and hide hold misses at the top. The models are written from a copy of the
lane's constraints without ``set_driving_cell``, because the model would otherwise count the
driver of the clock port into every arc, and the top drives the lane's pins with its own
cells. The copies are ``build/lane/constraints/pgen_lane_view_<corner>.sdc``. New files are
written under a temporary name and renamed, so the top never reads half of one.

The first views came from the placed lane with ideal clocks, so that the top could place
with the real outline and pins early. The views now come from the routed lane, with its
extracted wires and the constraints read after the tree. The outline and pins did not
change between the two.

A few arcs of the final routed models, at the smallest slew and load of their tables:

=============================== ========= ========= =========
arc                             slow      typical   fast
=============================== ========= ========= =========
clk_core to tx_fwd              158.7 ps  120.5 ps  98.7 ps
clk_core to tx_data[0]          322.5 ps  231.5 ps  179.2 ps
prog_data[0] hold, rise         45.8 ps   40.8 ps   39.2 ps
prog_data[0] setup, rise        4.6 ps    -7.3 ps   -9.8 ps
=============================== ========= ========= =========

``tx_fwd`` now passes the clock gate and a port buffer, which is why it is later than in the
first routed views (141.5 ps at the slow corner). Without the driving cell, the worst hold
slack inside the lane reads +12.2 ps (slow), +10.1 ps (typical) and +6.1 ps (fast) in the
view sessions. At the fast corner it lies from ``scan_in[1]`` into the first flop of the
``rx_clk`` chain, and ``prog_data`` into ``u_seq.input_word_q`` follows at +8.8 ps. The
models carry this as hold constraints on those pins, and the top's port cells and wires add
to the data path.

The writer warns that it leaves out exceptions with ``-through`` or ``-to`` (its message is
in ``tools/README.rst``).

The lane's only such exceptions are the crossing bounds between ``rx_clk`` and ``clk_core``,
which stay inside the lane, so the models lose nothing that the top needs. The models have
not been checked against a flat timing run of the top with the lane's netlist and SPEF.
