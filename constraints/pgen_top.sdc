# Featherfoil-PGEN top constraints (ps, fF)

# Mode
# Sign-off sets SIGNOFF_MODE to func or scan_shift. The flow reads this file without one and
# gets the functional clocks with scan_en left free, so that shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
set shift [expr {$mode eq "scan_shift"}]
source /opt/signoff/sdc.tcl

# Core clock
set core_period [expr {$shift ? 10000 : 941}]
create_clock -name clk_core -period $core_period [get_ports clk_core]

# PHY receive clocks, up to 300 ppm fast
set rx_period [expr {$shift ? 10000 : 940.8}]
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name rx_clk$lane -period $rx_period [get_ports rx_clk$lane]
}

# Forwarded transmit clocks: clk_core through each lane's clock gate, out on its own port
for {set lane 0} {$lane < 8} {incr lane} {
  create_generated_clock -name tx_fwd$lane -source [get_ports clk_core] -divide_by 1 -combinational \
    [get_ports tx_fwd$lane]
}

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Every clock is asynchronous to the others, but tx_fwd to clk_core. Paths between groups stay
# timed, so that each crossing keeps the bound set below.
set_clock_groups -asynchronous -allow_paths \
  -group [get_clocks {clk_core tx_fwd*}] \
  -group [get_clocks rx_clk0] -group [get_clocks rx_clk1] -group [get_clocks rx_clk2] -group [get_clocks rx_clk3] \
  -group [get_clocks rx_clk4] -group [get_clocks rx_clk5] -group [get_clocks rx_clk6] -group [get_clocks rx_clk7] \
  -group [get_clocks pclk]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their own delays carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Scan enable
# Func mode holds scan_en low and scan_shift holds it high; the flow leaves it free.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$shift} {
  set_case_analysis 1 [get_ports scan_en]
}

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports tx_fwd*]
if {!$shift} {
  set_load 5 [get_ports tx_data*]
}

# PHY receive, against rx_clk at the pin
# The flow's own mode repairs hold for both sign-off modes at once, so it takes the earliest
# change of scan shift (at the clock edge) in place of the functional 200 ps.
for {set lane 0} {$lane < 8} {incr lane} {
  set data [get_ports rx_data$lane*]
  if {$shift} {
    set_input_delay {*}[at_mean_arrival rx_clk$lane] -max 4000 $data
    set_input_delay {*}[at_mean_arrival rx_clk$lane] -min 0 $data
  } else {
    set_input_delay -clock rx_clk$lane -max 612 $data
    set_input_delay -clock rx_clk$lane -min [expr {$mode eq "flow" ? 0 : 200}] $data
  }
}

# PHY transmit, against tx_fwd at the pin
for {set lane 0} {$lane < 8} {incr lane} {
  set data [get_ports tx_data$lane*]
  if {$shift} {
    set_output_delay -clock tx_fwd$lane -max 4000 $data
    set_output_delay -clock tx_fwd$lane -min 0 $data
  } else {
    set_output_delay -clock tx_fwd$lane -max 612 $data
    set_output_delay -clock tx_fwd$lane -min -40 $data
  }
}

# Pattern fill, fail stream and global start
set core [at_mean_arrival clk_core]
set fill_delay [expr {$shift ? 4000 : 425}]
set_input_delay {*}$core -max $fill_delay [get_ports {fill_valid fill_data* fill_last}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_data* fill_last}]
set_output_delay {*}$core -max $fill_delay [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

set fail_delay [expr {$shift ? 4000 : 395}]
set_input_delay {*}$core -max $fail_delay [get_ports {fail_ready global_start}]
set_input_delay {*}$core -min 0 [get_ports {fail_ready global_start}]
set_output_delay {*}$core -max $fail_delay [get_ports {fail_valid fail_data*}]
set_output_delay {*}$core -min 0 [get_ports {fail_valid fail_data*}]

# APB
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 4000 [get_ports {paddr* psel penable pwrite pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {paddr* psel penable pwrite pwdata*}]
set_output_delay {*}$apb -max 4000 [get_ports {prdata* pready pslverr irq}]
set_output_delay {*}$apb -min 0 [get_ports {prdata* pready pslverr irq}]

# Scan
# Chain k runs on the clock of its registers: 0 top clk_core, 1 top pclk, then two a lane
# (clk_core and rx_clk). Outside shift the ports get a nominal 300 ps, what a lane scan output
# leaves after its own 490 ps and the wire to the north edge.
set scan_delay [expr {$shift ? 4000 : 300}]
set chain_clocks {clk_core pclk}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend chain_clocks clk_core rx_clk$lane
}
for {set chain 0} {$chain < 18} {incr chain} {
  set at [at_mean_arrival [lindex $chain_clocks $chain]]
  set_input_delay {*}$at -max $scan_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$at -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$at -max $scan_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$at -min 0 [get_ports "scan_out\[$chain\]"]
}
if {$mode eq "flow"} {
  set_input_delay {*}$core -max 0 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  # The pclk registers take scan_en as a static level, and hold from clk_core into pclk is cut
  # already. Once the tree is built, the crossing bound would count the tree's mean arrival at
  # the clk_core registers into the port's delay, so setup into pclk is cut as well.
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks pclk]
}

# Asynchronous resets
# rst_core_n and presetn reach only the top's reset synchronizers, so they are bounded like a
# crossing and have no hold check.
set_max_delay 470 -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
# Reset ports assert asynchronously and release through synchronizers
set_false_path -hold -from [get_ports {rst_core_n presetn rx_rst_n*}]
# rx_rst_n only passes the top on its way to the lane's own synchronizer, so the bound is set
# at the lane pin, where the lane's view has no setup check of its own
set_max_delay 470 -ignore_clock_latency -to [get_pins u_lane*/rx_rst_n]

# APB handshake crossings
# req and its held payload (address, direction, write data) cross from pclk to clk_core, and
# ack, read data and the interrupt cross back; payload and read data are stable while they are
# sampled, so only a bound on their delay is needed. The error flag returns with the read data.
set_max_delay 470 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# The handshake synchronizers make hold between pclk and clk_core meaningless
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# Return half of the handshake, bounded like the request
set_max_delay 470 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# Hold across the return half is cut for the same reason
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# Crossings inside the lanes
# These paths exist only where the lanes are timed flat with the top; the lanes' abstracts hide
# them. Every rx_clk to clk_core path there ends at a synchronizer (the elastic buffer's Gray
# pointers, status and reset), or at a register that reads a word held still behind its Gray
# pointer, so each gets the crossing bound and no hold check.
if {[llength [get_cells -quiet u_lane0/*]]} {
  for {set lane 0} {$lane < 8} {incr lane} {
    # Gray pointer and status crossings into the core clock
    set_max_delay 470 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks clk_core]
    # Read pointer and core reset back into the lane's receive clock
    set_max_delay 470 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk$lane]
    # Hold between unrelated clocks means nothing behind a synchronizer
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks clk_core]
    # The same holds in the other direction
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk$lane]
  }
}
