Gray-skew report
================

Every Gray pointer bus that crosses into synchronizer first stages, from the flat timing of
the routed top with each lane's routed netlist and parasitics (``make gray_report``). The
datapath runs from the launching clock pin to the first stage. A bit's arrival counts from
the source clock's port and is taken less its capture clock's latency, so the spread holds
the skew of both trees. Limits: 470 ps datapath, 120 ps spread.

====== ======================== ==== ============= =========== ======
corner bus                      bits datapath (ps) spread (ps) result
====== ======================== ==== ============= =========== ======
SS     ``u_lane0/u_eb.wr_gray`` 5    164.9         11.5        pass
SS     ``u_lane1/u_eb.wr_gray`` 5    164.9         11.5        pass
SS     ``u_lane2/u_eb.wr_gray`` 5    164.9         11.5        pass
SS     ``u_lane3/u_eb.wr_gray`` 5    164.9         11.5        pass
SS     ``u_lane4/u_eb.wr_gray`` 5    164.9         11.5        pass
SS     ``u_lane5/u_eb.wr_gray`` 5    164.9         11.5        pass
SS     ``u_lane6/u_eb.wr_gray`` 5    164.9         11.5        pass
SS     ``u_lane7/u_eb.wr_gray`` 5    164.9         11.5        pass
FF     ``u_lane0/u_eb.wr_gray`` 5    75.0          4.9         pass
FF     ``u_lane1/u_eb.wr_gray`` 5    75.0          4.9         pass
FF     ``u_lane2/u_eb.wr_gray`` 5    75.0          4.9         pass
FF     ``u_lane3/u_eb.wr_gray`` 5    75.0          4.9         pass
FF     ``u_lane4/u_eb.wr_gray`` 5    75.0          4.9         pass
FF     ``u_lane5/u_eb.wr_gray`` 5    75.0          4.9         pass
FF     ``u_lane6/u_eb.wr_gray`` 5    75.0          4.9         pass
FF     ``u_lane7/u_eb.wr_gray`` 5    75.0          4.9         pass
====== ======================== ==== ============= =========== ======
