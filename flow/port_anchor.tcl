# Port registers anchored in the strip next to their pins

# A port register is a flip-flop or clock gate that a path from an input
# port ends at, or that starts a path to an output port; the test controls
# are left out, as in port_registers. Each goes to a free slot of the
# strip within the port reach of its pins' edge, at the mean height of its
# pins, and is fixed there. Returns the anchored instances; the caller
# frees them once the placer has brought the logic behind them.
proc anchor_port_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set reach [expr {round(($::port_reach_um - $::port_anchor_margin_um) * $dbu)}]
  set gap [expr {round($::clock_entry_gap_um * $dbu)}]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]

  # Side and height of each port's pin
  set place [dict create]
  foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      continue
    }
    set box [[lindex $bpins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set place [$bterm getName] [list [expr {$x < $middle ? "west" : "east"}] $y]
  }

  # Registers on port paths, with the sides and heights of their ports
  set flops [dict create]
  foreach pin [flop_clock_pins] {
    dict set flops [get_full_name [get_cells -of_objects $pin]] 1
  }
  set ports_of [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name in {scan_en test_mode} || ![dict exists $place $name]} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {[dict exists $flops $cell_name] || [get_property $cell is_clock_gate]} {
        dict lappend ports_of $cell_name [dict get $place $name]
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![dict exists $place $name]} {
      continue
    }
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell_name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $flops $cell_name]} {
        dict lappend ports_of $cell_name [dict get $place $name]
      }
    }
  }

  # Group them by side at the mean height of their pins
  set wanted [dict create west {} east {}]
  set both {}
  dict for {cell_name entries} $ports_of {
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED}} {
      continue
    }
    set sides [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
    if {[llength $sides] != 1} {
      lappend both $cell_name
      continue
    }
    set heights [lmap entry $entries { lindex $entry 1 }]
    dict lappend wanted [lindex $sides 0] [list $inst [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]]
  }

  # Slots are as wide as the widest register and two sites
  set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
  set pitch 0
  foreach side {west east} {
    foreach entry [dict get $wanted $side] {
      set pitch [expr {max($pitch, [[[lindex $entry 0] getMaster] getWidth] + 2 * $site_w)}]
    }
  }

  if {$pitch == 0} {
    puts "place: no port registers to anchor"
    return {}
  }

  # Fixed cells that slots must keep clear of
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Slots in the strips: columns a pitch apart within the reach, on every
  # row that holds them whole
  set anchored {}
  foreach side {west east} {
    set slots {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set site_w [[$row getSite] getWidth]
      if {$side eq "west"} {
        set low [expr {[$die xMin] + $gap}]
        set high [expr {[$die xMin] + $reach}]
      } else {
        set low [expr {[$die xMax] - $reach}]
        set high [expr {[$die xMax] - $gap}]
      }
      for {set x [expr {$low + ($site_w - ($low - [$box xMin]) % $site_w) % $site_w}]} {$x + $pitch <= $high} {incr x $pitch} {
        if {$x < [$box xMin] || $x + $pitch > [$box xMax]} {
          continue
        }
        set clear 1
        foreach rect $fixed {
          lassign $rect x0 y0 x1 y1
          if {$x < $x1 && $x + $pitch > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set edge [expr {$side eq "west" ? $x - [$die xMin] : [$die xMax] - $x}]
          lappend slots [list $x [$box yMin] [$row getOrient] $edge]
        }
      }
    }

    # Nearest free slot to each register, highest first, nearer the edge
    # at equal height
    set taken [dict create]
    foreach entry [lsort -real -decreasing -index 1 [dict get $wanted $side]] {
      lassign $entry inst y
      set best -1
      set best_cost 0
      set index 0
      foreach slot $slots {
        if {![dict exists $taken $index]} {
          set cost [expr {abs([lindex $slot 1] - $y) + [lindex $slot 3] / 4}]
          if {$best < 0 || $cost < $best_cost} {
            set best $index
            set best_cost $cost
          }
        }
        incr index
      }
      if {$best < 0} {
        error "place: no free slot left in the $side strip for [$inst getName]"
      }
      dict set taken $best 1
      lassign [lindex $slots $best] x slot_y orient
      $inst setOrient $orient
      $inst setLocation $x $slot_y
      $inst setPlacementStatus FIRM
      lappend anchored $inst
    }
    puts "place: [llength [dict get $wanted $side]] port registers anchored in the $side strip, [llength $slots] slots"
  }
  if {[llength $both]} {
    puts "place: [llength $both] port registers have pins on both edges and stay free ([join [lrange $both 0 4] {, }])"
  }
  return $anchored
}
