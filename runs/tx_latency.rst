Transmit latency
================

Read-to-pin latency of every lane, from a simulation of the routed top with the routed lane
netlist in each lane copy (``make tx_latency``). Each lane plays one program of eight words
after a global start at edge G. A word's latency runs from the SRAM clock edge that reads it
to the edge that puts its 8b/10b code on the lane's tx_data pins, in clk_core cycles, and
every word of a lane must take the same. The limit is 9 cycles, equal in all lanes.

======= ====== ===== ===========
lane    cycles read  at the pins
======= ====== ===== ===========
u_lane0 6      G + 9 G + 15
u_lane1 6      G + 9 G + 15
u_lane2 6      G + 9 G + 15
u_lane3 6      G + 9 G + 15
u_lane4 6      G + 9 G + 15
u_lane5 6      G + 9 G + 15
u_lane6 6      G + 9 G + 15
u_lane7 6      G + 9 G + 15
======= ====== ===== ===========
