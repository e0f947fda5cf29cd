Power recovery: clock gates on the held register banks
======================================================

Release 1.1 drew 18.05 mW a lane and 309.46 mW for the engine on the workloads at the typical
corner. Its lane clocked 7,037 flops in every cycle, and a flop that holds its value still
costs 1.27 uW at its clock pin, so the banks that are written once in 8 or 16 cycles, or
never while a program plays, paid almost as much as the pipeline. Release 1.2 gates them.
The plan, with each bank's enable, open share and estimated saving, is the specification's
"Power" section, written from the 1.1 reports before the RTL. The goals are at most 15.0 mW
a lane and 285.0 mW for the engine.

Every figure below comes from ``signoff run`` reports. "1.1" is the power check of both
levels on a build of release 1.1's commit ``0c3ed52`` on this machine (the same 18.051 mW and
309.46 mW as release 1.1 recorded). "1.2" is the sign-off run of each level that wrote
``runs/signoff.csv`` (``--record``), on the layouts of commit ``6b17826`` (the top) and ``407b7b7`` (the lane), which the release
build of 1.2 reproduced (``runs/release_1_2.rst``). The bank tables come from
``scripts/power_banks.py`` on the runs' ``power/instances.tsv`` and activity.

The lane
--------

63 gates on 3,367 flops, every one a ``clock_gate`` instance whose enable is the bank's old
write condition, with ``scan_en`` as test enable. The lane draws 12.64 mW, 30% less.

======================= ========= =========
group (mW)              1.1       1.2
======================= ========= =========
clock tree              3.692     2.426
sequential              10.665    6.922
combinational           3.694     3.294
internal                12.641    8.569
switching               5.401     4.065
leakage                 0.009     0.008
total                   18.051    12.642
======================= ========= =========

=============================== ===== ===== ====== ====== ======
bank                            flops gates 1.1 mW 1.2 mW open
=============================== ===== ===== ====== ====== ======
elastic buffer entries          720   16    0.915  0.197  5.9%
expect queue entries            1,280 16    1.630  0.216  5.4%
deskew FIFO slots               328   8     0.423  0.121  11.3%
mask registers                  320   8     0.411  0.003  0
seed registers                  62    2     0.080  0.001  0
CTRL, SKP_INTERVAL, EB_LEVELS   32    1     0.041  0.000  0
cfg write port                  38    1     0.049  0.000  0.1%
fail FIFO slots                 192   3     0.244  0.011  2.4%
counter middle and high parts   126   3     0.162  0.034  18.1%
counter snapshot                144   1     0.182  0.000  0
lost-record count               32    1     0.041  0.000  0
PRBS31 checker history          31    1     0.040  0.005  0
PRBS31 fill generators          62    2     0.079  0.002  0.7%
total                           3,367 63    4.296  0.592
=============================== ===== ===== ====== ====== ======

The 1.2 figures include the gates' own power (all 64 gates, the forwarded clock's among them,
0.038 mW). The banks gave back 3.70 mW against the 4.01 mW that the plan estimated, because
the open gates and the gates themselves cost more than the estimate allowed. The tree gave
1.27 mW more, since the leaf buffers behind a closed gate stop too, although the tree now has
455 buffers against 257. The combinational share fell by 0.40 mW, most of it the enable
multiplexers that went away.

Synthesis gives 23,717 cells (26,443 in 1.1), and the routed cells and taps take 4,718 um2,
55.1% of the rows (4,979 um2 and 58.1% in 1.1). That is inside the own check's band of 55 to
61%, so the outline and pins stay as they are.

The x1 gate cell and the trees
------------------------------

The first trial layout kept the wrapper's ``ICGx1`` in every gate. The tree builder could not
drive 45 flops from it, put a buffer level under every gate and delayed the free branches to
match. Its report::

   [WARNING CTS-0927] rx_clk reaches a clock gate or divider 116.5 ps before its last register.
   [INFO CTS-0901]  Latency 221.6 - 224.5 ps, skew 2.9 ps (rx_clk)

The receive tree had come to 222 ps (137 ps in 1.1). The lane's receive scan output then
reached the top's north edge late (``scan_out[3]``, -38.8 ps in the top's flow). Trees built
from the placed lane with each gate cell gave, for ``clk_core`` and ``rx_clk``:

=========== ==================== ====================
gate cell   ``clk_core`` (ps)    ``rx_clk`` (ps)
=========== ==================== ====================
ICGx1       203.1 to 212.3       221.6 to 224.5
ICGx2       183.7 to 199.2       172.6 to 179.8
ICGx4       178.5 to 196.4       174.6 to 183.0
ICGx8DC     187.4 to 205.4       176.7 to 181.9
=========== ==================== ====================

The layout now swaps every bank gate to ``ICGx2`` before the trees are built, and the
forwarded clock's gate stays ``ICGx1`` as in 1.1. Building with ``-no_insertion_delay``
instead left the registers 176 ps apart. At the top a second receive scan output
(``scan_out[5]``, lane 1) still missed by 41 ps, through ten repair buffers 17 to 34 um apart
along the north strip. Repair could not better it by sizing or adding, so the top's ECO now
takes the repair buffers off a missing path and buffers it again from the bare wire, which
gave +59 ps.

The top
-------

At the top 42 gates serve 2,288 of its own flops, and the engine draws 262.53 mW against
its goal of 285.0 mW (309.46 mW in 1.1). Eight lanes at 12.64 mW give back 43.3 mW, and the
top's own cells 3.7 mW.

============================== ========= =========
part (mW)                      1.1       1.2
============================== ========= =========
top's clock tree               2.856     1.927
top's registers                3.834     1.041
top's logic                    2.587     2.653
top's own cells                9.277     5.621
eight lanes                    144.41    101.14
18 SRAMs (estimate)            155.78    155.78
engine                         309.46    262.53
============================== ========= =========

=================================== ===== ===== ====== ====== ======
bank                                flops gates 1.1 mW 1.2 mW open
=================================== ===== ===== ====== ====== ======
program staging (eight banks)       1,088 8     1.381  0.067  2.8%
fill write data and address         136   2     0.179  0.050  22.3%
fail log queue                      256   4     0.329  0.002  0
fail log kept and lost counts       64    2     0.082  0.001  0.4%
fail log drain state                26    3     0.033  0.001  0.4%
register file request               43    1     0.054  0.001  1.1%
lane copies of cfg_addr, cfg_wdata  304   8     0.383  0.008  1.1%
read data                           32    1     0.041  0.001  1.6%
lane read data                      256   8     0.330  0.005  0.6%
lane status                         32    1     0.039  0.001  1.5%
bond start and IRQ enable           26    2     0.033  0.001  0.5%
bond counter and status             25    2     0.031  0.002  2.1%
total                               2,288 42    2.916  0.140
=================================== ===== ===== ====== ====== ======

Synthesis gives 8,762 of the top's own cells (11,206 in 1.1), and they take 3,944 um2 routed
(3,884 um2), more than before because of the gates, their trees and the hold buffers that the
later gated registers need. The outline is unchanged.

Three trials shaped the top's gating. A single gate on the 256 lane read data flops had to
reach registers across the whole die, and its tree put them 593 ps after the clock port
against the limit of 595 ps, so each lane's register now has its own gate. Hung on the
register branch, every gate started its tree at that branch's leaves, so the gates now have a
branch of their own from the H-tree's root, balanced to the lanes like the register branch.
The tree builder also delayed some gated trees by up to 72 ps to spare hold cells
(CTS-0957), which the top no longer allows (``-no_tree_balance``). Two banks went back to the
free clock. The fail log's record register takes the lanes' ``fail_rec_data`` pins and its
write address and data drive the SRAMs' pins, so the sign-off command counts them among the
top's port registers, whose arrivals must stay within 5% of the period of their mean.
Behind gates they came 52 ps and 102 ps from it::

   fail port_skew/func/SS/clk_core: 0.051875 ns (at most 0.04705), u_fail_log.record[32]$_DFF_P_/CLK at 0.4487, mean 0.3968
   fail port_skew/func/SS/clk_core: 0.10242 ns (at most 0.04705), u_fail_log.wr_data[33]$_DFF_P_/CLK at 0.4875, mean 0.385

Every other top bank stays within it (14.6 ps at most in the final run). The SRAMs' clocks
are not gated. Their model charges 1.345 pJ at each clock edge, 51.5 mW for the 18 macros,
on top of the 102 mW that the limits add, and the engine's goal does not count on it.

Clock trees
-----------

=============================================== ============== ==============
figure (SS, own clock report and views)         1.1            1.2
=============================================== ============== ==============
``clk_core`` insertion, latest register         403.0 ps       454.8 ps
``clk_core`` skew over the lanes' registers     15.8 ps        39.0 ps
``rx_clk`` insertion, skew in a lane            140.6, 6.5 ps  180.7, 12.5 ps
lane's ``clk_core`` tree path (views, smallest) 114.9-132.1 ps 136.5-166.5 ps
lane's ``rx_clk`` tree path (views, smallest)   not recorded   126.3-145.9 ps
Gray buses, datapath and spread                 168.5, 10.4 ps 152.8, 6.1 ps
lane clock buffers                              257            455
=============================================== ============== ==============

The limits are 595 and 100 ps for ``clk_core``, 350 and 80 ps for ``rx_clk`` and 470 and
120 ps for the Gray buses, at both corners (FF: ``clk_core`` 279.7 ps and 28.4 ps, ``rx_clk``
103.0 ps and 6.2 ps, Gray 69.6 ps and 2.6 ps). The lane's trees are deeper, because every
register behind a gate waits for the gate and its own small tree, and the tree builder brings
the free branches to the same arrival.

Worst paths
-----------

Worst paths of each level's sign-off run, func mode:

===== ============= =========== ===================================================================
level check         slack (ps)  path
===== ============= =========== ===================================================================
lane  setup SS      +38.3       ``u_eb.g_entry[7].entry[1]`` to ``u_eb.head[1]`` (the crossing)
lane  output SS     +46.4       ``u_tx_phy.tx_data[5]`` to ``tx_data[5]``
lane  hold FF       +13.1       ``u_seq.decode_expect_q[34]`` to ``u_seq.expect_prbs_q[9]`` (scan in)
lane  output hold   +25.0       ``u_tx_phy.tx_data[39]`` to ``tx_data[39]`` (FF)
top   setup SS      +18.1       ``core_release[11]`` to ``u_fail_log.u_drain_gate`` enable
top   output SS     +10.6       ``u_lane7/tx_data[37]`` to ``tx_data7[37]``
top   hold FF       +13.8       ``fill_data[254]`` to ``u_fill.port_data[254]``
top   output hold   +20.0       ``u_lane3/tx_data[5]`` to ``tx_data3[5]`` (FF)
===== ============= =========== ===================================================================

1.1 signed off at +38.5 and +2.4 ps in the lane and +28.9 (``tx_data0[22]``) and +14.6 ps at
the top. The transmit outputs lost about 18 ps, because the lane's transmit port registers now
sit deeper in the lane's tree while the forwarded clock's gate does not. The top's worst
register path now ends at a gate's enable, through the reset term that lets reset load the
gated registers.

Release 1.1's routed ECO put a hold buffer after ``tx_data0[22]``'s port buffer, where it
drove the port's 5 fF. Every port net is now held against repair from ``buffer_ports`` on, and
the ECO fails if an output is driven by anything but its port buffer. Hold delay now goes
ahead of the port buffer: the first top cell behind ``u_lane0/tx_data[11]`` is a hold buffer,
and ``output777`` drives ``tx_data0[11]``.

Flat timing and the top's sign-off on the worst port path, ``fail_ready`` into
``u_fail_log.fail_data[5]`` at func SS (setup):

============================================ ============ ================================
reference                                    slack (ps)   run
============================================ ============ ================================
flat, every register                         +1.5         own check ``flat_timing``
flat, the top's own registers                +24.8        own check ``flat_timing``
top sign-off, lane abstracts                 +33.9        top sign-off run
============================================ ============ ================================

The data arrive at the D pin at 1,223.0 ps in flat timing and 1,222.4 ps in the sign-off run.
The 9.1 ps between them lie on the capture side, in the clock arrival at ``fail_data[5]`` and
its reconvergence credit on the two extractions. The reference pins are
``u_bank2.stage_data[15]`` (late arrival 410.6 ps, flat) and ``u_bank7.stage_data[30]``
(408.7 ps, sign-off). Release 1.0.1 measured 19.4 ps between the two on the same class of path.

What limited the saving
-----------------------

- The SRAMs are 155.78 of the engine's 262.53 mW, 102 mW of it the limits' fixed figure and
  51.5 mW their clock pins. Gating their clocks while they are neither read nor written would
  have saved most of the latter, and the plan left it out.
- In the lane 6.9 mW of sequential power remains, most of it in registers that take a new
  value every cycle: the receive decoder's pipeline (2.54 mW), the sequencer's stages (1.39 mW),
  the transmit encoder and gearbox. They have no enable to gate on.
- The tree above the gates still toggles every cycle (2.43 mW in the lane).
- Two of the top's banks stayed free because of the port skew (0.17 mW).
- The bit counter's gate is open in 27% of the cycles, since its low part carries into the
  middle one about every third word.

Runs
----

Each layout was judged at placement and global routing, and then on the routed database
(``runs.csv``):

- lane, ``ICGx1`` gates: placed +28.4 ps, global route +30.1 ps with no overflow; trees at 203
  to 212 ps (``clk_core``) and 222 ps (``rx_clk``); power 12.82 mW (first 59 gates).
- lane, ``ICGx2`` gates (the release): placed and routed +38.3 ps and +13.1 ps at sign-off,
  global route with no overflow, detailed routing with no violation.
- top, ``ICGx1`` gates and gates on the register branch: routed -38.8 ps (``scan_out[3]``),
  then -41.4 ps (``scan_out[5]``) after ``ICGx2`` in the lane, +5.5 ps after the ECO's setup
  round; latest register 591 ps (limit 595).
- top, a gate a lane for the read data and a gate branch: latest register 511 ps, then the
  port skew failures above, mended by the two free banks and ``-no_tree_balance``.
- top, the release: placed +0.3 ps, global route +28.8 ps and +11.1 ps hold after repair, and
  19 gcell edges over the router's adjusted capacity (M2 3, M4 9, M6 7; tightest area 101%,
  in the tree strip over lane 3). Detailed routing and the ECO ended with no violation.

Not met: zero global-route overflow at the top. Release 1.1 ended with 3 edges over, and the
gate branch and the gates' trees added clock wires to the tree strip, where the edges lie.
