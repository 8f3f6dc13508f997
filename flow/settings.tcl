# Stowe-CSC layout settings

# Floorplan
# The outline is frozen at the figures that the 56% rule gave from the
# frozen synthesis (Stowe-CSC specification, section RTL freeze), and the
# floorplan no longer derives it from the netlist it reads. The floorplan
# reports the starting utilization that results, against the requirement.
set ::die_width_um 2137.44
set ::die_height_um 1425.06
set ::util_target 0.56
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

# Port registers and chain ends stand within this distance of the die edge
# of their pins. The west strip, where the stream enters, is 203 um wide,
# and its rows end 20 um before the bank rows for their keep-out, which
# leaves 183 um; a scan flip-flop is 16.8 um wide, so a register whose far
# side lies within 150 um of the edge sits wholly in the strip with room
# for the legalizer. The east strip is wider and keeps the same bound.
set ::port_reach_um 150.0

# Anchors stand this far inside the reach, because the registers are freed
# after the second placement and legalization and the clock tree's
# detailed placement then move some by a few sites (3.1 um seen).
set ::port_anchor_margin_um 10.0

# Clock entry
# The clock mux and the five root gates stand beside the clk pin, fixed and
# untouched by the tree builder and every repair (Stowe-CSC specification,
# section Clocks, gating and reset). Names are matched in the netlist.
set ::clock_mux_pattern {^u_clock[./]u_clock_mux[./]}
set ::root_gate_pattern {^u_clock[./]u_root_([a-z]+)[./]}
set ::root_gate_count 5
set ::clock_entry_gap_um 4.8

# Placement
set ::place_density 0.62
set ::placement_seed 1
# Slew above which a net of the input ports' logic gets a buffer at its
# driver, at the slow corner as placed. A weak cell on a long wire there
# is timed with a shielded load, which the block's timing model does not
# reproduce (an 11 ps error on one pixel input, run 14).
set ::port_net_slew 0.3
set ::port_net_buffer sg13g2_buf_4

# Spare cells
# One group stands at each pitch of every free column and channel, so
# that a logic cell is never more than about half a pitch in each
# direction from a group (Stowe-CSC specification, section Spare cells).
# Outputs stay open and inputs are tied low, eight to a tie cell, the
# Liberty's fanout limit.
set ::spare_pitch_um 200.0
set ::spare_gates {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_2 sg13g2_antennanp}
set ::spare_flop sg13g2_sdfrbpq_1
set ::spare_tie_high sg13g2_tiehi
set ::spare_tie_low sg13g2_tielo
set ::spare_tie_fanout 8
set ::revision_pattern {^u_revision\W.*u_low$}

# Clock tree
# The registers behind one gate lie far apart (the median gate's span
# 80 by 100 um, the largest the whole west strip), so a leaf cluster
# 300 um across is needed to gather eight of them, the Liberty's fanout
# limit. Leaves aim at 160 ps at the slow corner, which keeps the typical
# clock-pin slew below the 150 ps limit, and buf_2 serves the small
# leaves (run 29).
set ::clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::clock_root_buffer sg13g2_buf_16
set ::clock_cluster_size 8
set ::clock_cluster_diameter 300
set ::clock_max_slew 0.16
set ::hold_margin 0.05

# Extraction of the routed design
# One extraction with the platform's rules, read with the capacitance
# scaled for each corner, as the sign-off reads it (its SPEF of each corner
# differs only in the capacitance unit). Cut resistances are the kit's,
# from its technology LEF, whatever the estimate settings left in the
# database.
set ::extraction_rules IHP_rcx_patterns.rules
array set ::extraction_scale {slow 1.12 typ 1.0 fast 0.88}

# Repair margins on the routed design
# The ECO times and repairs on extracted wires, so the margins cover only
# the changed nets, which are estimated until they are routed again.
set ::eco_setup_margin 0.05
set ::eco_slew_margin 5
set ::eco_cap_margin 5
# Rounds of repair, routing and extraction at most
set ::eco_rounds 3
# Buffer put beside a macro input whose slew misses on the extracted wires
set ::eco_pin_buffer sg13g2_buf_4
# Port registers are brought this far inside the sign-off's skew limit
set ::eco_skew_margin 0.03
# Clock-pin slew at the slow corner above which a leaf buffer is upsized,
# or above half as much again gets a buffer beside its registers
set ::eco_clock_slew 0.19
set ::eco_clock_buffer sg13g2_buf_8
set ::eco_clock_reach 80.0

# Routing
set ::route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set ::fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
