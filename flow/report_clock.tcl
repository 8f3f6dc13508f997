# Clock tree report

# The body runs in its own scope, so a stage that sources this file keeps
# its variables.
apply {{} {
  # Load a stage when run on its own
  set alone [expr {[info commands load_stage] eq ""}]
  if {$alone} {
    source [file join [file dirname [info script]] common.tcl]
    set stage 5_cts
    if {[info exists ::env(CLOCK_STAGE)]} {
      set stage $::env(CLOCK_STAGE)
    }
    if {![file exists $::out/$stage.odb]} {
      error "report_clock: no $::out/$stage.odb"
    }
    load_stage $stage
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    set_thread_count $::env(FLOW_THREADS)

    # Read the stage's extracted parasitics, else estimate them
    if {[file exists $::out/$stage.spef]} {
      read_spef $::out/$stage.spef
      puts "report_clock: stage $stage, parasitics from $stage.spef"
    } else {
      estimate_parasitics -placement
      puts "report_clock: stage $stage, parasitics estimated from placement"
    }
  }

  set clock [get_clocks clk]
  set period [get_property $clock period]
  set corners [lmap scene [sta::scenes] { $scene name }]
  set limit [expr {max(0.03 * $period, 0.5)}]
  puts "report_clock: clock clk, period $period ns, corners $corners"
  puts [format "report_clock: port registers may lie %.3f ns from the mean, the larger of 3%% of the period and 0.5 ns" $limit]

  # Collect the flip-flops' clock pins
  set flops {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_memory] || [get_property $cell is_macro]} {
      continue
    }
    lappend flops $pin
  }
  if {![llength $flops]} {
    error "report_clock: no flip-flops found"
  }

  # Walk each clock net back through buffers and inverters to its gate
  # Nets are remembered, because eight flip-flops share each leaf net.
  set gate_of {}
  set buffered 0
  set branches {}
  foreach pin $flops {
    set net [get_nets -of_objects $pin]
    set passed {}
    set gate ""
    while {1} {
      set name [get_full_name $net]
      if {[dict exists $gate_of $name]} {
        set gate [dict get $gate_of $name]
        break
      }
      if {$name in $passed} {
        error "report_clock: the clock net $name closes a loop"
      }
      lappend passed $name
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {[get_property $cell is_clock_gate]} {
        set gate [get_full_name $cell]
        break
      }
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        break
      }
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    foreach name $passed {
      dict set gate_of $name $gate
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      set cell [get_cells -of_objects $driver]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr buffered
      }
    }
    dict lappend branches $gate $pin
  }
  set gates [llength [lsearch -all -not -exact [dict keys $branches] ""]]
  set ungated [expr {[dict exists $branches ""] ? [llength [dict get $branches ""]] : 0}]
  puts "report_clock: [llength $flops] flip-flops below $gates gates, $ungated of them ungated"
  if {$buffered == 0} {
    error "report_clock: no flip-flop is clocked by a buffer, so this stage has no clock tree"
  }

  # Measure arrival and slew at each clock pin and corner
  # An arrival is taken midway between early and late, as the sign-off
  # takes it for port budgets.
  set arrival {}
  set slew {}
  foreach pin $flops {
    set name [get_full_name $pin]
    foreach corner $corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
      set at [string first "(clk ^) r " $text]
      if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
        error "report_clock: no rising arrival at $name in corner $corner"
      }
      dict set arrival $corner $name [expr {($early + $late) / 2.0}]
      with_output_to_variable text [list report_slews -scenes $corner -digits 5 $pin]
      if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> least most]} {
        error "report_clock: no rising slew at $name in corner $corner"
      }
      dict lappend slew $corner $most
    }
  }

  # Report each gated branch
  puts ""
  puts [format "%-64s %5s  %-27s  %-27s" "gate" "flops" "[lindex $corners 0]: min max mean skew" "[lindex $corners 1]: min max mean skew"]
  set widest {}
  foreach gate [lsort [dict keys $branches]] {
    set pins [dict get $branches $gate]
    set line [format "%-64s %5d" [expr {$gate eq "" ? "(no gate)" : $gate}] [llength $pins]]
    foreach corner $corners {
      set times [lmap pin $pins { dict get $arrival $corner [get_full_name $pin] }]
      set least [tcl::mathfunc::min {*}$times]
      set most [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      append line [format "  %6.3f %6.3f %6.3f %6.3f" $least $most $mean [expr {$most - $least}]]
      if {$corner eq [lindex $corners 0]} {
        lappend widest [list [expr {$most - $least}] $gate [llength $pins]]
      }
    }
    puts $line
  }
  puts ""
  puts "report_clock: widest branches at [lindex $corners 0]:"
  foreach entry [lrange [lsort -real -decreasing -index 0 $widest] 0 4] {
    lassign $entry skew gate count
    puts [format "  %6.3f ns over %4d flip-flops below %s" $skew $count [expr {$gate eq "" ? "no gate" : $gate}]]
  }

  # Find the flip-flops that capture an input or drive an output
  # The test controls are left out, because the functional mode holds
  # them by case analysis and scan_en alone reaches every flip-flop.
  set quiet {scan_en test_mode}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $quiet} {
      lappend inputs $port
    }
  }
  set flop_names [lmap pin $flops { get_full_name [get_cells -of_objects $pin] }]
  set capture {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell in $flop_names && $cell ni $capture} {
      lappend capture $cell
    }
  }
  set launch {}
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell in $flop_names && $cell ni $launch} {
      lappend launch $cell
    }
  }
  set ports [lsort -unique [concat $capture $launch]]
  puts ""
  puts "report_clock: port registers [llength $ports] ([llength $capture] capture an input, [llength $launch] drive an output)"
  if {![llength $ports]} {
    error "report_clock: no port registers found"
  }

  # Compare port registers with the mean of all registers
  set clock_pin [dict create]
  foreach pin $flops {
    dict set clock_pin [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
  }
  set missed 0
  puts [format "%-6s %9s %9s %9s %8s %9s %8s  %s" corner "mean all" "port min" "port max" spread "worst off" limit "worst register"]
  foreach corner $corners {
    set times [dict values [dict get $arrival $corner]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set port_times {}
    set worst 0.0
    set worst_cell ""
    foreach cell $ports {
      set time [dict get $arrival $corner [dict get $clock_pin $cell]]
      lappend port_times $time
      if {abs($time - $mean) >= abs($worst)} {
        set worst [expr {$time - $mean}]
        set worst_cell $cell
      }
    }
    set least [tcl::mathfunc::min {*}$port_times]
    set most [tcl::mathfunc::max {*}$port_times]
    set verdict PASS
    if {abs($worst) > $limit} {
      set verdict MISS
      incr missed
    }
    puts [format "%-6s %9.3f %9.3f %9.3f %8.3f %+9.3f %8.3f  %s %s" $corner $mean $least $most [expr {$most - $least}] $worst $limit $worst_cell $verdict]
  }

  # Report insertion delay and clock-pin slew
  foreach corner $corners {
    set times [dict values [dict get $arrival $corner]]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    puts [format "report_clock: insertion delay at %s, %.3f to %.3f ns, skew %.3f ns" $corner $least $most [expr {$most - $least}]]
  }
  foreach corner $corners {
    set values [dict get $slew $corner]
    puts [format "report_clock: clock-pin slew at %s, %.1f to %.1f ps" $corner \
      [expr {1000 * [tcl::mathfunc::min {*}$values]}] [expr {1000 * [tcl::mathfunc::max {*}$values]}]]
  }

  if {$missed} {
    puts "report_clock: MISS: port registers more than $limit ns from the mean at $missed corners"
    if {$alone} {
      exit 1
    }
  } else {
    puts "report_clock: PASS: port registers within $limit ns of the mean at every corner"
  }
}}
