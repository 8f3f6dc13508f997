# Routing

source [file join [file dirname [info script]] common.tcl]
load_stage 5_cts
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_thread_count $::env(FLOW_THREADS)

# Leave room on the lower layers, which the cells' pins crowd
foreach {layer adjustment} $::route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally and repair the paths on real wire lengths
global_route -congestion_report_file $::out/6_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Protect long wires into gates
repair_antennas -iterations 5 -ratio_margin 30

# Fill the rows before detailed routing
filler_placement $::fill_cells

# Route in detail
detailed_route -output_drc $::out/6_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0
check_antennas
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage 6_route
