Top placement with the lane's own views
=======================================

The lane flow now writes its abstract and its slow, typical and fast timing views. The lane's
RTL has ``EB_DEPTH`` 12, and its outline is 56.43 by 169.29 um. The first views came from the
placed lane with ideal clocks. The later ones came from the routed lane and carry its clock
tree, 113 to 169 ps from its ``clk_core`` pin to its registers at the slow corner. The top ran
through synthesis, floorplan and placement on each set with ``make top_place``.

Floorplan
---------

``floorplan.tcl`` derives the die from the abstract. The lane pitch is the lane width plus
4.5 um, rounded up to the 0.432 um grid, which gives 61.344 um and 4.914 um between lanes.
The row of eight lanes is 485.84 um wide, and the die adds the core margin and 6 um a side::

   die 502.416 x 315.360 um
   lanes at pitch 61.344 um, 4.914 um apart, from x 8.640

The plan's die of 470 by 290 um assumed a lane of 49 by 147 um. The lane came out 15%
wider and 15% taller than that, so both sides of the die grew by about the same share
(the width by 32 um, the height by 25 um), and the aspect ratio stayed at 1.59 against
the plan's 1.62. The stack above the lanes (program buffers, then the fail log band) is
unchanged.

``flow/top/bumps.py`` was rerun on the placed DEF, and the 120 feed points of each rail in
``signoff/pgen_top.toml`` now cover the new die (bump rows up to y 306 um and columns up to
x 494 um).

Supply connections
------------------

A new stop check (``scripts/check_stage.tcl``, run after placement) found that the scan
flops and every buffer added by placement had no supply connection::

   FAIL supply: apb_release\[0\]$_DFF_P_/VDD is on no POWER net
   FAIL supply: 5103 more pins on no supply net

``check_power_grid`` did not see this, since a cell that is on no net is not part of the
net that it traces. The flow ran ``global_connect`` only before the scan swap. It now runs it
again after the swap in ``floorplan.tcl`` and before writing the database in ``place.tcl``,
and the check then passed::

   stage checks of placed.odb: 26 macros, 0 untimed endpoints

Clock slew at the macros
------------------------

With the routed lane's views the first placement ended at -455.6 ps. The paths left the lanes
far too late::

   -133.5 -133.5   clock network delay (ideal)
   5787.4    0.0 -133.5 ^ u_lane0/clk_core (pgen_lane)
      852.6  719.0 ^ u_lane0/tx_data[32] (pgen_lane)

Before the tree, ``clk_core`` is one unbuffered net of 2,497 pins, and its slew of 5.8 ns
reached the lane's clock pin. The new view's clock-to-output depends on that slew (its tree
is inside it), and repair had then strung long buffer chains to make up for it. The flow now
sets 30 ps, about what the tree gives, on the clock pins of the lanes and SRAMs until the tree
is built (``set_assigned_transition`` in ``place.tcl``, not in the constraints). The same path
then took 420.8 ps from the pin.

Timing
------

Slow corner, placement wire estimates, ideal clocks, 28 ps setup and 8 ps hold uncertainty:

=================================  ===============  =================  ==================  ==================
figure                             interim view     placed-lane views  routed, first pass  routed, last pass
=================================  ===============  =================  ==================  ==================
lane outline (um)                  52.22 x 156.87   56.43 x 169.29     56.43 x 169.29      56.43 x 169.29
die (um)                           470.0 x 302.4    502.4 x 315.4      502.4 x 315.4       502.4 x 315.4
worst setup slack                  +74.1 ps         +43.5 ps           -18.8 ps            -9.1 ps
total negative slack               0                0                  -788.9 ps           -342.7 ps
worst hold slack (ideal)           not reported     +49.4 ps           not reported        not reported
synthesized cells (top's own)      9,950            10,000             10,030              10,004
placed cells (no taps, macros)     not reported     22,055             22,253              21,880
scan flops                         2,554            2,554              2,554               2,554
=================================  ===============  =================  ==================  ==================

The lane was routed three times, and the last column is its third pass. The second and third
passes have its ``bond_release`` change, and on the second the top placed at -36.7 ps.

On the routed-lane views every failing endpoint is a ``tx_data`` port (``tx_data0[32]`` at
-18.4 ps on the first pass, ``tx_data0[22]`` at -9.1 ps on the last). With ideal clocks the
timer lets ``tx_fwd`` arrive with no latency, while the data leaves the lane behind its tree.
After the top's tree both come through the lane's tree, and these ports then meet by 37 ps
(``runs/top_clock_tree.rst``).

On the first routed-lane views the worst paths inside the core meet:

- ``u_lane1/prog_data[123]``, +36.6 ps. The registered buffer select of ``prog_bank.sv``
  (``active``) drives the 128 mux cells of the read data. On the placed-lane views the same
  path (``u_bank3.active`` to ``u_lane3/prog_data[2]``) went through 20 buffers strung along
  the channel, from 108 ps to 754 ps, and the same net also feeds ``loaded``. This is an RTL
  matter, reported to the RTL owner. Four copies of the select register, each driving 32
  bits, would remove most of that chain.
- ``scan_out[4]``, +34.4 ps, and ``u_lane7/cfg_addr[4]``, +44.9 ps.

Not judged here: the tree itself, hold after the tree, routing (see
``runs/top_clock_tree.rst``).
