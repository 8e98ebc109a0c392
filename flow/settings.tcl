# FLOORPLAN
set target_utilization 0.48
set aspect_ratio 1.25
set eco_instances 500           ;# both ECOs at their limit of 250 instances
# Frozen at RTL freeze from the routed area of route-02 (ACE plan, Floorplan)
set core_width 2632.32          ;# 5,484 sites
set core_height 2101.68         ;# 556 rows
set core_margin 10.0

# MACROS
set macro_halo 20.0
set stepper_channel 150.0
set edge_pair_gap 100.0
set south_channel 150.0

# POWER GRID
set rail_width 0.44
set metal5_strap_width 2.0
set metal5_core_rows 14         ;# pair pitch over the core, 52.92 um
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 75.6
set macro_strap_pitch 20.0

# PLACEMENT
set place_density 0.60

# SCAN
set scan_chains 32
set scan_pix_chains 4          ;# scan_in[3:0] and scan_out[3:0] carry the clk_pix registers
set scan_max_length 400

# ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5
