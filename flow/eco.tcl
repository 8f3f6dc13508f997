# Timing repair of the routed design on extracted parasitics

# The routed design is extracted with the kit's rules at the slow and fast
# corners, as the sign-off extracts and reads it, and repaired on those
# wires: slew and load (with a buffer beside each macro input that misses
# its slew limit), the port registers' clock skew and setup in the
# functional pass, then hold. The shift pass repairs hold on the scan paths
# and the ports that only that mode times, and the limits that its hold
# cells may break, but not setup. The changed nets are routed again
# incrementally, and the result is extracted once more to confirm the
# figures, in rounds until nothing misses or the rounds run out.

source [file join [file dirname [info script]] common.tcl]
set mode $::env(ECO_MODE)
set stage $::env(ECO_TO)
read_db $::out/$::env(ECO_FROM).odb
source $::platform/setRC.tcl
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_thread_count $::env(FLOW_THREADS)
foreach {layer adjustment} $::route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Read the constraints after the parasitics, so that the port budgets count
# from the mean clock arrival on the extracted tree, as at the sign-off
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}

# Report the figures that the sign-off judges, at each corner
proc report_figures {when} {
  global mode
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s %s at %s: setup %.3f ns (total %.3f), hold %.3f ns" $mode $when $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
    report_check_types -max_slew -max_capacitance -max_fanout -corner $corner -digits 4
  }
  if {$mode eq "func"} {
    measure_port_skew
    puts [format "eco: %s %s: %d register clock pins over %.3f ns of slew at %s" $mode $when \
      [clock_slew_misses] $::eco_clock_slew [lindex $::corners 0]]
  }
  puts [format "eco: %s %s: %d slew, %d load and %d fanout violations over all corners" $mode $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4
}

# Offsets of the port registers' clock from the mean of all registers,
# measured at each corner after each extraction and kept as a list of
# {cell corner offset}
set ::port_offsets {}
proc measure_port_skew {} {
  global mode
  set flops [flop_clock_pins]
  lassign [port_registers $flops] capture launch
  set ports [lsort -unique [concat $capture $launch]]
  set ::port_offsets {}
  foreach corner $::corners {
    set times [dict create]
    foreach pin $flops {
      dict set times [get_full_name [get_cells -of_objects $pin]] [clock_arrival $pin $corner]
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst {"" 0.0}
    foreach cell $ports {
      set offset [expr {[dict get $times $cell] - $mean}]
      lappend ::port_offsets [list $cell $corner $offset]
      if {abs($offset) > abs([lindex $worst 1])} {
        set worst [list $cell $offset]
      }
    }
    puts [format "eco: %s port registers at %s: %d, mean of all registers %.3f ns, worst %+.3f ns at %s" \
      $mode $corner [llength $ports] $mean [lindex $worst 1] [lindex $worst 0]]
  }
}

# Port registers further from the mean than the sign-off allows, less a margin
proc port_skew_misses {margin} {
  set limit [expr {max(0.03 * [get_property [get_clocks clk] period], 0.5) - $margin}]
  set found {}
  foreach entry $::port_offsets {
    if {abs([lindex $entry 2]) > $limit} {
      lappend found $entry
    }
  }
  return $found
}

# Bring late port registers back toward the mean
# The leaf buffer that clocks such a register takes the next size of the
# tree's buffers, which drives the last wire of the tree sooner. An early
# register, or one behind the largest buffer, is only reported.
proc trim_port_skew {} {
  set resized {}
  foreach miss [port_skew_misses $::eco_skew_margin] {
    lassign $miss cell corner offset
    set pin [get_pins $cell/CLK]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set leaf [get_cells -of_objects $driver]
    set master [get_property $leaf ref_name]
    set index [lsearch -exact $::clock_buffers $master]
    set name [get_full_name $leaf]
    if {$offset < 0 || $index < 0 || $index == [llength $::clock_buffers] - 1} {
      puts [format "eco: port register %s %+.3f ns from the mean at %s, left as it is (%s %s)" $cell $offset $corner $name $master]
      continue
    }
    if {$name in $resized} {
      continue
    }
    # Keep the larger leaf only where the register's clock comes sooner;
    # it also loads the buffer above it, which can make things worse
    set bigger [lindex $::clock_buffers [expr {$index + 1}]]
    set before [clock_arrival $pin $corner]
    replace_cell $name $bigger
    set after [clock_arrival $pin $corner]
    lappend resized $name
    if {$after > $before - 0.005} {
      replace_cell $name $master
      puts [format "eco: port register %s %+.3f ns from the mean at %s, leaf %s left %s (%s gains %.3f ns)" \
        $cell $offset $corner $name $master $bigger [expr {$before - $after}]]
      continue
    }
    puts [format "eco: port register %s %+.3f ns from the mean at %s, leaf %s from %s to %s, %.3f ns sooner" \
      $cell $offset $corner $name $master $bigger [expr {$before - $after}]]
  }
  return [llength $resized]
}

# Upsize the leaf buffer of each register whose clock-pin slew misses
# A leaf cluster can hold registers on both sides of a macro row, and its
# routed wire then runs round the row, far longer than the tree builder
# estimated. The sign-off allows 150 ps at the typical corner; the bound
# here is at the slow corner, where slews are about 1.4 times the typical.
proc clock_slew_misses {} {
  set corner [lindex $::corners 0]
  set count 0
  foreach pin [flop_clock_pins] {
    with_output_to_variable text [list report_slews -scenes $corner -digits 5 $pin]
    if {[regexp {\^ ([0-9.]+):([0-9.]+)} $text -> least most] && $most > $::eco_clock_slew} {
      incr count
    }
  }
  return $count
}

proc repair_clock_slew {} {
  set corner [lindex $::corners 0]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set leaves [dict create]
  foreach pin [flop_clock_pins] {
    with_output_to_variable text [list report_slews -scenes $corner -digits 5 $pin]
    if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> least most]} {
      error "eco: no rising slew at [get_full_name $pin]"
    }
    if {$most > $::eco_clock_slew} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      dict lappend leaves [get_full_name [get_cells -of_objects $driver]] [list [get_full_name $pin] $most]
    }
  }
  set count 0
  dict for {name misses} $leaves {
    set master [get_property [get_cells $name] ref_name]
    set index [lsearch -exact $::clock_buffers $master]
    set worst [lindex [lsort -real -decreasing -index 1 $misses] 0]

    # A leaf that misses by little gets the next size; one that misses by
    # far, or is the largest, gets a buffer beside the registers that miss,
    # since its wire, not its drive, sets their slew
    if {$index >= 0 && $index < [llength $::clock_buffers] - 1 && [lindex $worst 1] < 1.5 * $::eco_clock_slew} {
      set bigger [lindex $::clock_buffers [expr {$index + 1}]]
      replace_cell $name $bigger
      puts [format "eco: clock slew %.3f ns at %s at %s, leaf %s from %s to %s" \
        [lindex $worst 1] [lindex $worst 0] $corner $name $master $bigger]
      incr count
      continue
    }
    # The buffer serves the worst register and those that miss near it;
    # others of the leaf wait for the next round
    set box [[$block findITerm [lindex $worst 0]] getBBox]
    set worst_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set worst_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach miss $misses {
      set pin [lindex $miss 0]
      set box [[$block findITerm $pin] getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {abs($pin_x - $worst_x) + abs($pin_y - $worst_y) > $::eco_clock_reach} {
        continue
      }
      lappend pins $pin
      set sum_x [expr {$sum_x + $pin_x}]
      set sum_y [expr {$sum_y + $pin_y}]
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    insert_buffer -buffer_cell $::eco_clock_buffer -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name eco_clock -net_name eco_clock_net
    puts [format "eco: clock slew %.3f ns at %s at %s, %d register(s) of leaf %s (%s) get a buffer at (%.1f, %.1f)" \
      [lindex $worst 1] [lindex $worst 0] $corner [llength $pins] $name $master $x $y]
    incr count
  }
  return $count
}

# Count what the sign-off would fail: limits at any corner, setup at the
# slow corner and port-register skew in the functional pass, hold at every
# corner
proc misses {} {
  global mode
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  if {$mode eq "func"} {
    incr count [llength [port_skew_misses 0.0]]
    incr count [clock_slew_misses]
  }
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    if {$mode eq "func" && [sta::worst_slack_scene $scene max] < 0} {
      incr count
    }
    if {[sta::worst_slack_scene $scene min] < 0} {
      incr count
    }
  }
  return $count
}

# Put a buffer beside each macro input whose slew misses the macro's limit
# The wire from such a pin's register runs round the macro row, and a
# stronger driver cannot sharpen its far end; a buffer at the pin can.
# The legalizer then takes it to the nearest row outside the keep-out.
proc buffer_macro_inputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  with_output_to_variable text {report_check_types -max_slew -violators -digits 4}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name pin]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock] && "$name/$pin" ni $pins} {
        lappend pins $name/$pin
      }
    }
  }
  foreach name $pins {
    set iterm [$block findITerm $name]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $::eco_pin_buffer -load_pins [get_pins $name] -location [list $x $y] -buffer_name eco_pin
    puts [format "eco: buffer beside %s at (%.1f, %.1f)" $name $x $y]
  }
  return [llength $pins]
}

# Time on the extracted wires
extract_corners ${stage}_before
read_constraints
report_figures before

# Repair in rounds: each repairs on the latest extraction, routes the
# changed nets again and extracts once more, until nothing misses or the
# rounds run out. The first round always runs, for the margins.
for {set round 1} {$round <= $::eco_rounds} {incr round} {
  if {$round > 1 && [misses] == 0} {
    break
  }

  # Open the rows and the routes for the changes
  remove_fillers
  global_route -start_incremental

  # Repair slew and load, then setup in the functional pass, then hold
  # The shift pass repairs limits too, since its hold cells load nets.
  # Changed nets are estimated from their global routes until they are
  # routed again, so a small margin covers them.
  buffer_macro_inputs
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
  if {$mode eq "func"} {
    repair_clock_slew
    trim_port_skew
    repair_timing -setup -repair_tns 100 -setup_margin $::eco_setup_margin
  }
  repair_timing -hold -hold_margin $::hold_margin
  detailed_placement
  check_placement -verbose

  # Route the changed nets again
  global_route -end_incremental
  filler_placement $::fill_cells
  detailed_route -output_drc $::out/${stage}_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0
  repair_antennas
  detailed_route -output_drc $::out/${stage}_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0
  check_antennas

  # Extract the result again to confirm
  extract_corners $stage
  read_constraints
  report_figures "after round $round"
}
foreach corner $::corners {
  file delete $::out/${stage}_before_$corner.spef
}
file delete $::out/${stage}_before.spef
save_stage $stage
puts "eco: $mode ends after [expr {$round - 1}] rounds with [misses] misses on the extracted wires"
