# Timing repair on the routed design

source [file join [file dirname [info script]] common.tcl]
set mode $::env(ECO_MODE)
read_db $::out/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_thread_count $::env(FLOW_THREADS)
foreach {layer adjustment} $::route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Time on the routed wires
estimate_parasitics -global_routing
puts "eco: $mode before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# Open the rows and the routes for the changes
remove_fillers
global_route -start_incremental

# Repair slew and load in the functional pass, then setup and hold
# The shift pass repairs hold alone, on the scan paths and the ports
# that only that mode times.
if {$mode eq "func"} {
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
  repair_timing -setup -repair_tns 100 -setup_margin $::eco_setup_margin
}
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
check_placement -verbose

# Route the changed nets again
global_route -end_incremental
filler_placement $::fill_cells
detailed_route -output_drc $::out/$::env(ECO_TO)_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0
repair_antennas
detailed_route -output_drc $::out/$::env(ECO_TO)_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0
check_antennas

estimate_parasitics -global_routing
puts "eco: $mode after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

save_stage $::env(ECO_TO)
