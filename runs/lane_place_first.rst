First placements of the lane
============================

These runs took the lane RTL through synthesis, floorplan, scan swap, global placement with
scan stitching, and detailed placement, with ``make place``. Timing is at the slow corner
(SS, 0.63 V, 100 C) with placement wire estimates, ideal clocks, 5% early and late derates,
and 28 ps setup and 8 ps hold uncertainty. The RTL changed between the runs, as its owners
were still at work on it, so the cell counts differ from run to run.

Reset into the receive side
---------------------------

The first placement missed the 470 ps crossing bound by 170 ps. The path ran from the
``core_rst_n`` pin straight through the reset gate of the elastic buffer into the
``rx_clk`` reset synchronizer::

   490.0  495.3 ^ input external delay
          ...   core_rst_n (in)
    44.5  562.2 ^ _40312_/Y (AND2x2_ASAP7_75t_R)
     7.8  656.7 ^ u_eb.u_rx_side_reset.stage[1]$_DFF_PN0_/RESETN
   470.0  470.0   max_delay
                 -170.4   slack (VIOLATED)

The pin's own budget (490 ps) already exceeds the bound, so no layout could meet it. The
elastic buffer now takes a registered copy of ``core_rst_n`` (``core_rst_copy_n``) into
that synchronizer, and the path has 279 ps to spare.

Synchronizers in the scan chains
--------------------------------

``sync_bit`` instances whose clear is tied high are mapped to plain ``DFFHQNx1`` cells, so
the first scan swap turned 16 synchronizer stages into scan flops and stitched them into
the chains. That breaks the synchronizer structure, since a stage would also feed the
next flop's SI. The swap script now finds synchronizer stages by structure: a register
whose data comes straight from a register of another clock, and each later register on
the same clock that is the only load of the one before. They stay plain ``DFFHQN`` cells,
out of the chains, together with the nine reset synchronizer flops (``DFFASRHQNx1``).
The sign-off crossing check then passed on the placed DEF (6 of 6 items).

Outline
-------

The first outline grew the synthesized area by 16% and gave 52.3 by 157.1 um, but the
placed lane already stood at 58.2%, the routed target. Scan flops alone add 0.073 um2
each (467 um2 for 6,409 flops), and the 8 to 24% growth of the plan counts from the scan
netlist. The floorplan now sizes the core from the scan netlist.

Setup repair after placement
----------------------------

One run with the grown RTL missed by 44.8 ps on the elastic buffer's read of a word
across the clocks: an ``SDFHx1`` storage flop drove six loads at 145 ps slew. The
detailed placement step now runs setup repair before legalizing, which took that run to
+17.9 ps.

======================= ================ ================ ================
figure                  first run        outline fixed    latest
======================= ================ ================ ================
synthesized cells       23,935           25,003           27,268
registers               6,296            6,434            7,037
synthesized area        3,773 um2        3,877 um2        4,184 um2
scan netlist area       not counted      4,345 um2        4,697 um2
die                     52.2 x 156.6 um  55.3 x 166.1 um  57.4 x 172.3 um
placed utilization      58.2%            52.0%            52.1%
setup WNS, all groups   -170.4 ps        +25.8 ps         +15.6 ps
setup WNS, clk_core     -6.2 ps          +25.8 ps         +36.7 ps
setup WNS, rx_clk       +48.1 ps         +133.0 ps        +183.2 ps
setup TNS               -968 ps          0                0
hold WNS, ideal clocks  -6.95 ps         -6.68 ps         -6.71 ps
scan flops in chains    6,342            6,409            7,012
======================= ================ ================ ================

Worst paths of the latest run
-----------------------------

====================================================== ======== ==========================================
path                                                   slack    RTL
====================================================== ======== ==========================================
``u_eb.array[*]`` (rx_clk) to ``u_eb.after_head[38]``, +15.6 ps ``eb.sv``, read of the word after the head
under the 470 ps crossing bound
``u_seq.u_sched.type_q[0]`` to ``pend_q[5]``,          +36.7 ps ``tx_sched.sv``, bit accounting
five full adders in a carry chain
``cfg_addr[5]`` pin to ``u_regs.cfg_rdata[22]``,       +43.9 ps ``lane_regs.sv``, read mux from the pin
8 cells after a 490 ps input budget
====================================================== ======== ==========================================

The hold misses are ``prog_data`` pins straight into ``u_seq.input_word_q``, which hold
repair after the clock tree will pad. The clock tree, hold repair and routing have not
been run yet, and no other corner was timed.
