# pgen_lane constraints for the modes func and scan_shift (ps, fF)
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clocks
if {$mode eq "scan_shift"} {
  set core_period 10000
  set rx_period 10000
} else {
  set core_period 941
  set rx_period 940.8
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]

# The forwarded clock leaves through the clock gate of tx_phy, and the PHY captures tx_data with it.
create_generated_clock -name tx_fwd -source [get_ports clk_core] -master_clock clk_core -divide_by 1 [get_ports tx_fwd]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# rx_clk is asynchronous to clk_core and tx_fwd. The group keeps its paths (-allow_paths)
# so that the crossing bounds below still apply to them.
set_clock_groups -asynchronous -allow_paths -name phy_receive -group {clk_core tx_fwd} -group {rx_clk}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable is held off in func and on in scan_shift, the only two modes of the lane.
set_case_analysis [expr {$mode eq "scan_shift" ? 1 : 0}] [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports {tx_data[*] tx_fwd}]

# Port budgets
# North ports count from the mean clock arrival at the lane's registers. The top keeps 425 ps
# of the period at its own north edge, and its port buffer and the 90 um of channel wire down
# to the lane pin add about 65 ps at the slow corner, so the lane budget is 490 ps each way.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set rx_edge [at_mean_arrival rx_clk]

set core_inputs [get_ports {core_rst_n lane_id[*] prog_data[*] cfg_wr_en cfg_rd_en cfg_addr[*] cfg_wdata[*]
  cnt_snap cnt_clear seq_start seq_swap bond_release fail_rec_ready scan_en scan_in[0]}]
set core_outputs [get_ports {prog_rd_en prog_buf prog_addr[*] cfg_rdata[*] bond_ready fail_rec_valid
  fail_rec_data[*] stat_locked stat_running stat_comparing stat_fault scan_out[0]}]

if {$mode eq "scan_shift"} {
  # Shift mode
  set_input_delay {*}$core_edge -max 4000 $core_inputs
  set_input_delay {*}$core_edge -min 0 $core_inputs
  set_output_delay {*}$core_edge -max 4000 $core_outputs
  set_output_delay {*}$core_edge -min 0 $core_outputs
  set_input_delay {*}$rx_edge -max 4000 [get_ports {rx_data[*] scan_in[1]}]
  set_input_delay {*}$rx_edge -min 0 [get_ports {rx_data[*] scan_in[1]}]
  set_output_delay {*}$rx_edge -max 4000 [get_ports {scan_out[1]}]
  set_output_delay {*}$rx_edge -min 0 [get_ports {scan_out[1]}]
  set_output_delay -clock tx_fwd -max 4000 [get_ports {tx_data[*]}]
  set_output_delay -clock tx_fwd -min 0 [get_ports {tx_data[*]}]
} else {
  # North edge
  set_input_delay {*}$core_edge -max 490 $core_inputs
  set_input_delay {*}$core_edge -min 0 $core_inputs
  set_output_delay {*}$core_edge -max 490 $core_outputs
  set_output_delay {*}$core_edge -min 0 $core_outputs
  set_input_delay {*}$rx_edge -max 490 [get_ports {scan_in[1]}]
  set_input_delay {*}$rx_edge -min 0 [get_ports {scan_in[1]}]
  set_output_delay {*}$rx_edge -max 490 [get_ports {scan_out[1]}]
  set_output_delay {*}$rx_edge -min 0 [get_ports {scan_out[1]}]

  # PHY receive, after rx_clk at the pin
  set_input_delay -clock rx_clk -max 612 [get_ports {rx_data[*]}]
  set_input_delay -clock rx_clk -min 200 [get_ports {rx_data[*]}]

  # PHY transmit, against tx_fwd at the pin
  # The top's buffers and wires on tx_data and on tx_fwd differ by up to about 10 ps (flat
  # timing read 10 ps less slack than the top did through the lane's view), so the lane keeps
  # 18 ps more than the top's 612 ps.
  set_output_delay -clock tx_fwd -max 630 [get_ports {tx_data[*]}]
  set_output_delay -clock tx_fwd -min -40 [get_ports {tx_data[*]}]
}

# Receive reset
# rx_rst_n is asynchronous and only reaches reset synchronizers, so it gets a bound and no clock.
set_max_delay 470 -from [get_ports rx_rst_n]

# Crossings between rx_clk and clk_core
# Every path between the two clocks ends at a synchronizer (Gray pointers, status, reset) or at a
# register that reads a word held still behind its pointer or a quasi-static setting. We bound the
# datapath to 470 ps, so that each Gray pointer bus settles well inside one synchronizer cycle.
set_max_delay 470 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk_core]
set_max_delay 470 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk]

# Hold has no meaning between unrelated clocks, so it is dropped on these crossings.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]
