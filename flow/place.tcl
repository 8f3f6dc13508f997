# Placement

source [file join [file dirname [info script]] common.tcl]
load_stage 3_grid
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_thread_count $::env(FLOW_THREADS)

# Place once to learn where the flip-flops sit
global_placement -density $::place_density -pad_left 1 -pad_right 1
source [file join [file dirname [info script]] scan_stitch.tcl]

# Place again with the chains in
global_placement -density $::place_density -pad_left 1 -pad_right 1 -timing_driven -routability_driven

# Put the clock mux, the root gates and their enable flip-flops at the clock entry
# The placer spreads them toward their far loads; the plan keeps them by
# the clk pin, so that the tree starts there and the enables arrive early.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set entry [[lindex [$clock_pin getBoxes] 0] yMin]
set step 0
foreach inst [$block getInsts] {
  if {[regexp {^u_clock[./]} [$inst getName]]} {
    set x [expr {round((20.0 + 12.0 * ($step % 4)) * $dbu)}]
    set y [expr {$entry + round((floor($step / 4) * $::row_h - 10.0) * $dbu)}]
    $inst setLocation $x $y
    incr step
  }
}
puts "place: $step clock control cells moved to the clock entry"

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize, then repair the long paths as placed
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# Report timing and area as placed
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -digits 3 -format full_clock_expanded
report_design_area
source [file join [file dirname [info script]] report_regions.tcl]

save_stage 4_place
