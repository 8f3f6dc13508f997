# Clock tree report at one corner

# Each corner is reported in a session of its own (FLOW_CORNERS names the
# one corner), because with several corners loaded a clock's latency mixes
# them. The report gives the clock mux and the root gates with their
# distance from the clk pin, insertion delay and skew of each gated branch
# and of the port registers, and the slack of the root gates' enables.

source [file join [file dirname [info script]] common.tcl]
if {[llength $::corners] != 1} {
  error "report_clock: load one corner (FLOW_CORNERS), not $::corners"
}
set corner [lindex $::corners 0]
set stage 5_cts
if {[info exists ::env(CLOCK_STAGE)] && $::env(CLOCK_STAGE) ne ""} {
  set stage $::env(CLOCK_STAGE)
}
if {![file exists $::out/$stage.odb]} {
  error "report_clock: no $::out/$stage.odb"
}
load_stage $stage
set_thread_count $::env(FLOW_THREADS)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Wires: a routed stage is extracted as the sign-off reads it, unless the
# stage already left its extraction at this corner; else placement estimates
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    set routed 1
    break
  }
}
set spef $::out/${stage}_$corner.spef
if {$routed && [file exists $spef] && [file mtime $spef] >= [file mtime $::out/$stage.odb]} {
  read_spef -corner $corner $spef
  puts "report_clock: stage $stage at $corner, extracted wires from [file tail $spef]"
} elseif {$routed} {
  extract_corners ${stage}_clock
  file delete $::out/${stage}_clock.spef $::out/${stage}_clock_$corner.spef
  puts "report_clock: stage $stage at $corner, wires extracted here"
} else {
  estimate_parasitics -placement
  puts "report_clock: stage $stage at $corner, wires estimated from placement"
}

# Read the constraints after the wires, so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set clock [get_clocks clk]
set period [get_property $clock period]
set limit [expr {max(0.03 * $period, 0.5)}]
puts "report_clock: clock clk, period $period ns, corner $corner"
puts [format "report_clock: port registers may lie %.3f ns from the mean, the larger of 3%% of the period and 0.5 ns" $limit]
set failed {}

proc arrival {pin} {
  return [clock_arrival $pin $::corner]
}

# The clock mux and the root gates against their plan
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
puts ""
puts [format "%-32s %-16s %-20s %6s %10s %10s %9s %9s  %s" cell master "at (um)" status dont_touch "from clk" "CLK (ns)" "out (ns)" place]
set moved 0
foreach entry [clock_entry_plan] {
  lassign $entry inst x y orient
  set name [$inst getName]
  set master [$inst getMaster]
  lassign [$inst getLocation] at_x at_y
  set distance [expr {(abs($pin_x - ($at_x + [$master getWidth] / 2)) + abs($pin_y - ($at_y + [$master getHeight] / 2))) / double($dbu)}]
  set clock_pin [expr {[$master findMTerm CLK] ne "NULL" ? "CLK" : "A0"}]
  set output [expr {[$master findMTerm GCLK] ne "NULL" ? "GCLK" : "X"}]
  set place "as planned"
  if {$at_x != $x || $at_y != $y || [$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
    set place "MOVED from ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    incr moved
  }
  set status [expr {[$inst getPlacementStatus] eq "FIRM" ? "fixed" : [string tolower [$inst getPlacementStatus]]}]
  puts [format "%-32s %-16s (%8.2f, %8.2f) %6s %10s %7.1f um %9.3f %9.3f  %s" $name [$master getName] \
    [expr {$at_x / double($dbu)}] [expr {$at_y / double($dbu)}] $status \
    [expr {[$inst isDoNotTouch] ? "yes" : "no"}] $distance \
    [arrival [get_pins $name/$clock_pin]] [arrival [get_pins $name/$output]] $place]
}
set muxes {}
foreach inst [clock_network_cells] {
  if {[string match sg13g2_mux* [[$inst getMaster] getName]]} {
    lappend muxes [$inst getName]
  }
}
puts "report_clock: [llength $muxes] mux cell on the clock path ([join $muxes {, }])"
if {[llength $muxes] != 1 || $moved} {
  lappend failed "clock entry: [llength $muxes] mux cells on the clock path, $moved cells off their plan"
}

# Buffers between the mux and the root gates
# The tree builder hangs the root gates in the tree of clk_core, whose
# buffers run in every cycle. A buffer whose cone holds root gates alone
# runs only to balance them, and also while their branches are gated.
proc clock_cone {net} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set out [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        error "report_clock: the clock buffer [$inst getName] drives no net"
      }
      lassign [clock_cone [$out getNet]] below under
      lappend buffers [list [$inst getName] $master $below] {*}$under
      lappend sinks {*}$below
    } else {
      lappend sinks [$inst getName]
    }
  }
  return [list $sinks $buffers]
}
set mux [$block findInst u_clock.u_clock_mux.u_cell]
if {$mux eq "NULL" || [$mux findITerm X] eq "NULL" || [[$mux findITerm X] getNet] eq "NULL"} {
  error "report_clock: no clock mux output"
}
lassign [clock_cone [[$mux findITerm X] getNet]] mux_sinks mux_buffers
set roots_seen [lsearch -all -inline -regexp $mux_sinks {^u_clock\.u_root_\w+\.u_cell$}]
set alone {}
foreach entry $mux_buffers {
  lassign $entry name master below
  if {[llength $below] && [llength [lsearch -all -inline -not -regexp $below {^u_clock\.u_root_\w+\.u_cell$}]] == 0} {
    lappend alone "$name ($master, [join $below {, }])"
  }
}
puts [format "report_clock: the mux drives %d clock pins, %d root gates among them, through %d buffers; %d of the buffers serve root gates alone" \
  [llength $mux_sinks] [llength $roots_seen] [llength $mux_buffers] [llength $alone]]
foreach line $alone {
  puts "  $line"
}
if {[llength $roots_seen] != 5} {
  lappend failed "clock entry: [llength $roots_seen] root gates below the mux, not five"
}

# Collect the flip-flops' clock pins
set flops [flop_clock_pins]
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
puts ""
puts "report_clock: [llength $flops] flip-flops below $gates gates, $ungated of them ungated"
if {$buffered == 0} {
  error "report_clock: no flip-flop is clocked by a buffer, so this stage has no clock tree"
}

# Measure arrival and slew at each clock pin
set arrival {}
set slews {}
foreach pin $flops {
  dict set arrival [get_full_name $pin] [arrival $pin]
  with_output_to_variable text [list report_slews -scenes $corner -digits 5 $pin]
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> least most]} {
    error "report_clock: no rising slew at [get_full_name $pin]"
  }
  lappend slews $most
}

# Report each gated branch
puts [format "%-64s %5s  %7s %7s %7s %7s" "gate" "flops" "min" "max" "mean" "skew"]
set widest {}
foreach gate [lsort [dict keys $branches]] {
  set pins [dict get $branches $gate]
  set times [lmap pin $pins { dict get $arrival [get_full_name $pin] }]
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-64s %5d  %7.3f %7.3f %7.3f %7.3f" [expr {$gate eq "" ? "(no gate)" : $gate}] [llength $pins] $least $most $mean [expr {$most - $least}]]
  lappend widest [list [expr {$most - $least}] $gate [llength $pins]]
}
puts ""
puts "report_clock: widest branches at $corner:"
foreach entry [lrange [lsort -real -decreasing -index 0 $widest] 0 4] {
  lassign $entry skew gate count
  puts [format "  %6.3f ns over %4d flip-flops below %s" $skew $count [expr {$gate eq "" ? "no gate" : $gate}]]
}

# Find the flip-flops that capture an input or drive an output
set flop_names [dict create]
foreach pin $flops {
  dict set flop_names [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}
lassign [port_registers $flops] capture launch
set ports [lsort -unique [concat $capture $launch]]
puts ""
puts "report_clock: port registers [llength $ports] ([llength $capture] capture an input, [llength $launch] drive an output)"
if {![llength $ports]} {
  error "report_clock: no port registers found"
}

# Compare port registers with the mean of all registers
set times [dict values $arrival]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set port_times {}
set worst 0.0
set worst_cell ""
foreach cell $ports {
  set time [dict get $arrival [dict get $flop_names $cell]]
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
  lappend failed [format "port registers: %s %+.3f ns from the mean, limit %.3f" $worst_cell $worst $limit]
}
puts [format "%-6s %9s %9s %9s %8s %9s %8s  %s" corner "mean all" "port min" "port max" skew "worst off" limit "worst register"]
puts [format "%-6s %9.3f %9.3f %9.3f %8.3f %+9.3f %8.3f  %s %s" $corner $mean $least $most [expr {$most - $least}] $worst $limit $worst_cell $verdict]
set over [llength [lmap time $port_times { if {abs($time - $mean) > $limit} { set time } else { continue } }]]
puts [format "report_clock: %d of %d port registers lie more than %.3f ns from the mean at %s" $over [llength $ports] $limit $corner]

# Root enables: each flip-flop that drives a root gate's enable, the
# setup and hold slack of the paths into it, which must meet in the cycle
# ahead, and the gating check at the gate
puts ""
puts [format "%-32s %-36s %9s %9s %9s" "root gate" "enable flip-flop" "D setup" "D hold" "gate"]
lassign [clock_entry_cells] mux gates
foreach gate $gates {
  set gate_name [$gate getName]
  set net [[$gate findITerm GATE] getNet]
  set driver ""
  while {$net ne "NULL" && $driver eq ""} {
    set from ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set from [$iterm getInst]
      }
    }
    if {$from eq ""} {
      break
    }
    if {[[$from getMaster] isSequential]} {
      set driver $from
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$from getMaster] getName]]} {
      set net [[$from findITerm A] getNet]
    } else {
      break
    }
  }
  if {$driver eq ""} {
    lappend failed "root enable: no flip-flop drives $gate_name"
    puts [format "%-32s %-36s" $gate_name "(none found)"]
    continue
  }
  set d [get_pins [$driver getName]/D]
  set setup [get_property $d slack_max]
  set hold [get_property $d slack_min]
  set gating [get_property [get_pins $gate_name/GATE] slack_max]
  puts [format "%-32s %-36s %9.3f %9.3f %9.3f" $gate_name [$driver getName] $setup $hold $gating]
  if {$setup < 0 || $hold < 0 || $gating < 0} {
    lappend failed "root enable: $gate_name misses (setup $setup, hold $hold, gate $gating)"
  }
}

# Insertion delay and clock-pin slew
set least [tcl::mathfunc::min {*}$times]
set most [tcl::mathfunc::max {*}$times]
puts ""
puts [format "report_clock: insertion delay at %s, %.3f to %.3f ns, skew %.3f ns" $corner $least $most [expr {$most - $least}]]
puts [format "report_clock: clock-pin slew at %s, %.1f to %.1f ps" $corner \
  [expr {1000 * [tcl::mathfunc::min {*}$slews]}] [expr {1000 * [tcl::mathfunc::max {*}$slews]}]]

if {[llength $failed]} {
  foreach item $failed {
    puts "report_clock: MISS: $item"
  }
  exit 1
}
puts "report_clock: PASS at $corner: one clock mux and the root gates as planned, port registers within $limit ns of the mean, root enables met"
