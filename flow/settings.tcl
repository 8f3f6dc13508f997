# Stowe-CSC layout settings

# Floorplan
set ::util_target 0.56
set ::aspect 1.5
set ::channel_um 120.0
set ::halo_logic_um 20.0
set ::halo_channel_um 40.0
set ::macro_gap_um 4.8
set ::west_strip_share 0.36
set ::site_w 0.48
set ::row_h 3.78

# Routing layers
set ::signal_layers Metal2-Metal5
set ::clock_layers Metal3-Metal5

# Power grid
set ::spine_width_um 20.0
set ::spine_gap_um 4.0
set ::tm1_strap_width_um 6.0
set ::m5_strap_width_um 2.2
set ::m5_strap_pitch_um 60.48
set ::tap_height_um 10.0

# Scan
set ::scan_chains 8

# Placement
set ::place_density 0.62
set ::placement_seed 1

# Clock tree
set ::clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::clock_root_buffer sg13g2_buf_16
set ::clock_cluster_size 8
set ::clock_cluster_diameter 60
set ::hold_margin 0.05

# Repair margins on the routed design
# Global-route parasitics read lighter than extraction, so the ECO repairs
# to a margin that extraction then uses up.
set ::eco_setup_margin 0.10
set ::eco_slew_margin 20
set ::eco_cap_margin 20

# Routing
set ::route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set ::fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
