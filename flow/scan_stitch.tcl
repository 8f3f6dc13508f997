# Scan chain stitching by location

# Chains run west to east, one in each horizontal slice of the placed
# flip-flops. scan_in enters on the west edge and scan_out leaves on the
# east edge, and each port path must end inside the strip next to its
# pins, so every chain starts at a flip-flop next to the west edge and ends
# at one next to the east edge, within the port reach of settings.tcl.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set stitch_die [$block getDieArea]
set reach [expr {round($::port_reach_um * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set count [llength $flops]
if {$count < 3 * $::scan_chains} {
  error "scan_stitch: only $count scan flip-flops"
}

# The clock control cells go to the clock entry after the next placement,
# so they are taken where they will stand, at the clock mux.
lassign [clock_entry_cells] mux gates
set stitch_entry [$mux getLocation]
proc flop_x {inst} {
  if {[regexp {^u_clock[./]} [$inst getName]]} {
    return [lindex $::stitch_entry 0]
  }
  return [lindex [$inst getLocation] 0]
}
proc flop_y {inst} {
  if {[regexp {^u_clock[./]} [$inst getName]]} {
    return [lindex $::stitch_entry 1]
  }
  return [lindex [$inst getLocation] 1]
}

# Keep the reset synchronizer's two stages next to each other
# Its first stage may feed only the second, so the second follows it in the
# chain and the pair is sorted as one; no chain ends on the first stage.
set first_stage NULL
set second_stage NULL
foreach inst $flops {
  set name [$inst getName]
  if {[regexp {u_reset_sync[./\\]+sync_q(_reg)?[\\\[_]*0[\\\]]*(\$.*)?$} $name]} {
    set first_stage $inst
  } elseif {[regexp {u_reset_sync[./\\]+sync_q(_reg)?[\\\[_]*1[\\\]]*(\$.*)?$} $name]} {
    set second_stage $inst
  }
}
if {$first_stage eq "NULL" || $second_stage eq "NULL"} {
  error "scan_stitch: reset synchronizer stages not found"
}
set units {}
foreach inst $flops {
  if {$inst eq $first_stage || $inst eq $second_stage} {
    continue
  }
  lappend units [list $inst]
}
lappend units [list $first_stage $second_stage]

# A unit sorts by its last flip-flop, starts a chain by its first and ends
# one by its last
proc unit_y {unit} {
  return [flop_y [lindex $unit end]]
}
proc unit_x {unit} {
  return [flop_x [lindex $unit end]]
}
proc west_gap {unit} {
  set inst [lindex $unit 0]
  return [expr {[flop_x $inst] + [[$inst getMaster] getWidth] - [$::stitch_die xMin]}]
}
proc east_gap {unit} {
  return [expr {[$::stitch_die xMax] - [flop_x [lindex $unit end]]}]
}
set units [lsort -command {apply {{a b} {expr {[unit_y $a] - [unit_y $b]}}}} $units]

# Lengths of the chains, balanced within one flip-flop
set wants {}
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  lappend wants [expr {($count * ($chain + 1)) / $::scan_chains - ($count * $chain) / $::scan_chains}]
}

# Pick each chain's head and tail next to the edges, at the height of its
# slice, nearest first
set heads {}
set tails {}
set picked [dict create]
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  set middle [unit_y [lindex $units [expr {int(([llength $units] * ($chain + 0.5)) / $::scan_chains)}]]]
  foreach side {west east} {
    set best ""
    set best_cost ""
    foreach unit $units {
      if {[dict exists $picked $unit]} {
        continue
      }
      if {$side eq "west"} {
        set gap [west_gap $unit]
      } else {
        set gap [east_gap $unit]
        if {[regexp {^u_clock[./]} [[lindex $unit end] getName]]} {
          continue
        }
      }
      if {$gap > $reach} {
        continue
      }
      set cost [expr {abs([unit_y $unit] - $middle) + $gap}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $unit
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      error "scan_stitch: no flip-flop within $::port_reach_um um of the $side edge is left for chain $chain"
    }
    dict set picked $best 1
    if {$side eq "west"} {
      lappend heads $best
    } else {
      lappend tails $best
    }
  }
}

# Cut the other units into slices, south to north, and run each slice
# from west to east between its head and tail
# A two-stage unit that would overfill a slice waits for the next one.
set rest {}
foreach unit $units {
  if {![dict exists $picked $unit]} {
    lappend rest $unit
  }
}
set chains {}
set lengths {}
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  set head [lindex $heads $chain]
  set tail [lindex $tails $chain]
  set need [expr {[lindex $wants $chain] - [llength $head] - [llength $tail]}]
  set slice {}
  set taken 0
  while {$taken < $need && [llength $rest]} {
    set pick 0
    if {[llength [lindex $rest 0]] > $need - $taken && [llength $rest] > 1} {
      set pick 1
    }
    set unit [lindex $rest $pick]
    set rest [lreplace $rest $pick $pick]
    lappend slice $unit
    incr taken [llength $unit]
  }
  if {$chain == $::scan_chains - 1} {
    foreach unit $rest {
      lappend slice $unit
    }
    set rest {}
  }
  set slice [lsort -command {apply {{a b} {expr {[unit_x $a] - [unit_x $b]}}}} $slice]
  set ordered [list {*}$head]
  foreach unit $slice {
    lappend ordered {*}$unit
  }
  lappend ordered {*}$tail
  lappend chains $ordered
  lappend lengths [llength $ordered]
}
set total [tcl::mathop::+ {*}$lengths]
if {$total != $count} {
  error "scan_stitch: chains hold $total of $count flip-flops"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan_stitch: chains of [join $lengths {, }] are not balanced within one"
}

# Give the chains to the scan ports in order of height, so that the
# southern chain takes the southern pins and the wires in the band cross less
proc pin_y {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    error "scan_stitch: no placed pin $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set ports {}
for {set index 0} {$index < $::scan_chains} {incr index} {
  lappend ports [list $index [expr {[pin_y "scan_in\[$index\]"] + [pin_y "scan_out\[$index\]"]}]]
}
set ports [lsort -integer -index 1 $ports]
set by_height {}
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  lappend by_height [list $chain [flop_y [lindex [lindex $chains $chain] 0]]]
}
set by_height [lsort -integer -index 1 $by_height]

# Wire each chain from scan_in to scan_out
for {set rank 0} {$rank < $::scan_chains} {incr rank} {
  set ordered [lindex $chains [lindex $by_height $rank 0]]
  set index [lindex $ports $rank 0]
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $input connect $net
  }
  foreach inst $ordered {
    set pin [$inst findITerm SCD]
    $pin disconnect
    $pin connect $net
    set net [[$inst findITerm Q] getNet]
  }

  # Drop the constant that drove scan_out in the netlist
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    if {[llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  $output connect $net
  set first [lindex $ordered 0]
  set last [lindex $ordered end]
  puts [format "scan_stitch: chain %d, %d flip-flops, from %s %.1f um from the west edge to %s %.1f um from the east edge" \
    $index [llength $ordered] [$first getName] [expr {[west_gap [list $first]] / double($dbu)}] \
    [$last getName] [expr {[east_gap [list $last]] / double($dbu)}]]
}
puts "scan_stitch: $count flip-flops in $::scan_chains chains of [join $lengths {, }]"
unset picked heads tails rest chains units
