# Lane partition settings, by stage

# Floorplan
# Routed cells grow 8 to 24% over the scan netlist (clock tree, hold and timing repair). We size
# the outline for the middle of that range at 58% utilization, and the first routed pass corrects it.
set outline_ratio 3.0
set target_utilization 0.58
set routed_growth 0.16
set core_margin 1.08
set site_width 0.054
set row_height 0.27
set phy_region_share 0.3333

# Pins and routing layers
set pin_layer M5
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_chains {clk_core 0 rx_clk 1}

# Placement
set place_density 0.62
