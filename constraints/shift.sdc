# Stowe-CSC scan shift mode

set period 50.0

# Test clock
create_clock -name scan_clk -period $period [get_ports scan_clk]
set_clock_uncertainty -setup 0.26 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Propagate after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode
# test_mode high steers the clock mux (u_clock/u_clock_mux/u_cell) to
# scan_clk and lets rst_n bypass the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]
# scan_en high puts every scan flip-flop on its scan input and opens
# every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Every port at 40% of the period
# rst_n is timed here as a plain input because it drives the resets
# directly while test_mode is high.
set budget [expr {0.4 * $period}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs
