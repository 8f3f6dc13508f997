# Stowe-CSC functional mode

set period 8.695

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Propagate after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode
# test_mode low steers the clock mux (u_clock/u_clock_mux/u_cell) to clk,
# so scan_clk reaches no register and the synchronizer is not bypassed.
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps every scan flip-flop on its functional input and
# leaves each clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The block's timing views are written without the drivers, which the chip
# supplies, so that no arc counts the driver twice.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pixel stream
set pix_in [get_ports {pix_valid pix_data*}]
set pix_out [get_ports pix_ready]
set_input_delay {*}$outside -max 3.5 $pix_in
set_input_delay {*}$outside -min 0.0 $pix_in
set_output_delay {*}$outside -max 3.5 $pix_out
set_output_delay {*}$outside -min 0.0 $pix_out

# Class-code stream
set cls_in [get_ports cls_ready]
set cls_out [get_ports {cls_valid cls_data*}]
set_input_delay {*}$outside -max 3.9 $cls_in
set_input_delay {*}$outside -min 0.0 $cls_in
set_output_delay {*}$outside -max 3.9 $cls_out
set_output_delay {*}$outside -min 0.0 $cls_out

# Tile stream
set tile_in [get_ports tile_ready]
set tile_out [get_ports {tile_valid tile_data*}]
set_input_delay {*}$outside -max 4.3 $tile_in
set_input_delay {*}$outside -min 0.0 $tile_in
set_output_delay {*}$outside -max 4.3 $tile_out
set_output_delay {*}$outside -min 0.0 $tile_out

# Test ports at 40% of the period
# scan_clk is a plain input in this mode and stops at the clock mux.
set test_budget [expr {0.4 * $period}]
set test_in [get_ports {scan_clk scan_en scan_in* test_mode}]
set test_out [get_ports scan_out*]
set_input_delay {*}$outside -max $test_budget $test_in
set_input_delay {*}$outside -min 0.0 $test_in
set_output_delay {*}$outside -max $test_budget $test_out
set_output_delay {*}$outside -min 0.0 $test_out

# Asynchronous reset
# rst_n is asynchronous and in this mode reaches only the first stage of
# the reset synchronizer (u_clock/u_reset_sync, sync_q[0]). Its input
# delay only gives the port a start for the bound below.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
# Bound the wire from rst_n to the first stage to one period, whatever
# the clock latency at that stage.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
# The second stage absorbs a metastable first stage, so rst_n needs no
# hold check.
set_false_path -hold -from [get_ports rst_n]

# SRAM reads
set sram_macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*" *]
# A read is captured two edges after the macro clock, as the wrappers
# sram_512x64 and sram_256x32 assert that no macro is accessed on
# consecutive cycles and that the capture register loads only then
# (Stowe-CSC specification, section Memories).
set_multicycle_path -setup 2 -from $sram_macros
# Keep the hold check on the launching edge.
set_multicycle_path -hold 1 -from $sram_macros
