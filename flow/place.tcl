# Placement

source [file join [file dirname [info script]] common.tcl]
load_stage 3_grid
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_thread_count $::env(FLOW_THREADS)

# Place once to learn where the flip-flops sit
global_placement -density $::place_density -pad_left 1 -pad_right 1
source [file join [file dirname [info script]] scan_stitch.tcl]

# Anchor the port registers in the strip next to their pins
# Every register that captures an input or drives an output stands within
# the port reach of the edge of its pins, so that no path from a port
# reaches a register outside its strip (Stowe-CSC specification, section
# Pipeline). Each goes to the free slot nearest the height of its pins,
# and stays fixed there while the placer brings the logic behind it.
source [file join [file dirname [info script]] port_anchor.tcl]
set anchored [anchor_port_registers]

# Place again with the chains in
global_placement -density $::place_density -pad_left 1 -pad_right 1 -timing_driven -routability_driven
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# Add the spare groups and pair the metal revision cells
source [file join [file dirname [info script]] spare_cells.tcl]
place_spare_cells
pair_revision_cells

# Put the root enables and the other clock control cells at the clock entry
# The mux and the root gates stand fixed there since the floorplan. The
# placer spreads the rest toward their far loads; each root gate's enable
# flip-flop goes beside its gate, so that the whole cycle of the enable is
# left to the paths into the flip-flop, which come from all over the die,
# and the other clock control cells go just east of them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gap [expr {round($::clock_entry_gap_um * $dbu)}]
set row_h [expr {round($::row_h * $dbu)}]
lassign [clock_entry_cells] mux gates
set column 0
set enables {}
foreach gate $gates {
  set driver ""
  set net [[$gate findITerm GATE] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq "" || ![[$driver getMaster] isSequential]} {
    error "place: no enable flip-flop drives [$gate getName]"
  }
  lassign [$gate getLocation] x y
  set x [expr {$x + [[$gate getMaster] getWidth] + $gap}]
  $driver setLocation $x $y
  lappend enables [$driver getName]
  set column [expr {max($column, $x + [[$driver getMaster] getWidth] + $gap)}]
}
lassign [$mux getLocation] mux_x mux_y
set step 0
foreach inst [$block getInsts] {
  if {[regexp {^u_clock[./]} [$inst getName]] && [$inst getPlacementStatus] ni {FIRM LOCKED} && [$inst getName] ni $enables} {
    set x [expr {$column + round(12.0 * ($step % 4) * $dbu)}]
    set y [expr {$mux_y + (($step / 4) - 2) * $row_h}]
    $inst setLocation $x $y
    incr step
  }
}
puts "place: [llength $enables] root enables beside their gates, $step other clock control cells at the clock entry"

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize, then repair the long paths as placed
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Buffer the slow nets of the input ports' logic
# The logic between the input pins and the port registers spans the
# strip, so a weak gate can end up driving a long wire. Each such net gets
# a buffer beside its driver, which takes the whole load.
estimate_parasitics -placement
set drivers {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] in {scan_en test_mode rst_n}} {
    continue
  }
  foreach pin [get_fanout -from $port -flat] {
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      lappend drivers [get_full_name $pin]
    }
  }
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set buffered 0
foreach name [lsort -unique $drivers] {
  set pin [get_pins $name]
  if {[get_property $pin slew_max] <= $::port_net_slew} {
    continue
  }
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  set x [expr {($x + [[$inst getMaster] getWidth]) / double($dbu)}]
  insert_buffer -buffer_cell $::port_net_buffer -load_pins $loads -location [list $x [expr {$y / double($dbu)}]] \
    -buffer_name port_buffer -net_name port_net
  incr buffered
}
puts "place: $buffered nets of the input ports' logic buffered above $::port_net_slew ns"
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
