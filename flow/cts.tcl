# Clock tree

source [file join [file dirname [info script]] common.tcl]
load_stage 4_place
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_thread_count $::env(FLOW_THREADS)

# Build the tree below the clock mux, root gates and unit gates
# Liberty allows a fanout of 8 on IHP, clock nets included, so leaf clusters
# hold 8 sinks at most.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::clock_buffers -root_buf $::clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $::clock_cluster_size \
  -sink_clustering_max_diameter $::clock_cluster_diameter -max_slew $::clock_max_slew
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# Read the constraints again so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup at the slow corner and hold at the fast one
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
check_placement -verbose

# Report as built
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_design_area

save_stage 5_cts
