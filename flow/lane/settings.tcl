# Lane partition settings, by stage

# Floorplan
# Routed cells grow 8 to 24% over the scan netlist (clock tree, hold and timing repair). With the
# 16-word elastic buffer a routed pass held 5,057 um2 of cells and taps on the old 961 x 593
# outline. The outline is now fixed at 58.4% of that area, 1:3 on the die: 55.188 x 165.51 um.
# The rows reach to 0.54 um (two rows) from the die's edges, a 54.108 x 164.43 um core: the
# lane has no supply ring, and the top cuts its own rows 1.35 um (y) and 2.16 um (x) away from
# it. The pins keep to the span of a 1.08 um margin, where they stood before.
set outline_ratio 3.0
set target_utilization 0.58
set utilization_band 0.03
set routed_growth 0.16
# From placement to routing the lane grew 2% on this outline (clock tree, hold and timing
# repair). The placement check allows up to 8%.
set placed_growth 0.08
set fixed_rows 609
set fixed_sites 1002
set core_margin 0.54
set pin_margin 1.08
set site_width 0.054
set row_height 0.27
set phy_region_share 0.3333

# Pins and routing layers
set pin_layer M5
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set supply_pin_layer M6

# Port buffers
set port_buffer BUFx4_ASAP7_75t_R

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_chains {clk_core 0 rx_clk 1}

# Placement
set place_density 0.62

# Spare islands, at a pitch of 26.5 x 20.4 um
set spare_columns 2
set spare_rows 8
set spare_rx_rows 2

# Clock tree
# Clock wires are estimated on M5 (19 ohm/um), where the tree is routed, rather than by the
# platform's 51 ohm/um average.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Clock gates of the register banks: the x1 cell can't drive the tree under it, which cost
# both trees a buffer level (about 45 ps of insertion). The forwarded clock's gate stays x1.
set bank_gate_cell ICGx2_ASAP7_75t_R
set kept_gates {u_tx_phy.u_fwd_gate.u_icg}
set clock_max_skew 40
# Slew limit at register clock pins (SS), to keep the typical corner under 60 ps
set clock_sink_slew 75

# Repair behind the tree (ps)
# Hold lost about 6 ps from the global routes to extraction, and flat timing at the top reads
# hold inside a block a few ps worse than the block alone, so repair aims 15 ps past it.
set cts_setup_margin 10
set cts_hold_margin 15

# Global routing
set route_adjustment 0.25
set route_setup_margin 5
set route_hold_margin 15

# Fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
