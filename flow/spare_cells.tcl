# Spare cells and metal revision pairs

# Free stretches of one column of the core, between keep-outs and macros
proc free_spans {x0 x1} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set taken {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend taken [list [$box yMin] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend taken [list [$box yMin] [$box yMax]]
    }
  }
  set spans {}
  set y [$core yMin]
  foreach range [lsort -integer -index 0 $taken] {
    lassign $range low high
    if {$low > $y} {
      lappend spans [list $y $low]
    }
    set y [expr {max($y, $high)}]
  }
  if {$y < [$core yMax]} {
    lappend spans [list $y [$core yMax]]
  }
  return $spans
}

# Group points: one column per pitch, one group per pitch of each free span
# A span shorter than the pitch, such as a channel between macro rows,
# still gets one group at its middle.
proc spare_points {width height} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set pitch [expr {round($::spare_pitch_um * $dbu)}]
  set margin [expr {round($::row_h * $dbu)}]
  set points {}
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x + $width / 2 < [$core xMax]} {incr x $pitch} {
    set x0 [expr {$x - $width / 2}]
    foreach span [free_spans $x0 [expr {$x0 + $width}]] {
      lassign $span low high
      set room [expr {$high - $low - 2 * $margin}]
      if {$room < $height} {
        continue
      }
      set count [expr {max(1, round(double($room) / $pitch))}]
      for {set i 0} {$i < $count} {incr i} {
        set y [expr {$low + $margin + round(($i + 0.5) * $room / $count) - $height / 2}]
        lappend points [list $x0 $y]
      }
    }
  }
  return $points
}

# Connect each input to a tie-low cell, eight inputs to a cell
proc tie_low {block prefix inputs} {
  set index 0
  set net NULL
  set master [$::spare_db findMaster $::spare_tie_low]
  set ties {}
  foreach iterm $inputs {
    if {$index % $::spare_tie_fanout == 0} {
      set count [expr {$index / $::spare_tie_fanout}]
      set tie [odb::dbInst_create $block $master ${prefix}_tie_$count]
      set net [odb::dbNet_create $block ${prefix}_low_$count]
      [$tie findITerm L_LO] connect $net
      lappend ties $tie
    }
    $iterm connect $net
    incr index
  }
  return $ties
}

# Create and place the spare groups
# Every input is tied low, so each gate rests in a known state and the
# flip-flop is held in reset with its clock pin low. Outputs stay open.
proc place_spare_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set ::spare_db [ord::get_db]
  set row_h [expr {round($::row_h * $dbu)}]

  # Masters of one group, with a name for each cell
  set members {}
  set seen [dict create]
  set area 0
  foreach name [concat $::spare_gates [list $::spare_flop $::spare_tie_high]] {
    set master [$::spare_db findMaster $name]
    if {$master eq "NULL"} {
      error "spare_cells: no master $name"
    }
    regsub {^sg13g2_} $name {} role
    regsub {_[0-9]+$} $role {} role
    if {$name eq $::spare_flop} {
      set role flop
    }
    dict incr seen $role
    if {[llength [lsearch -all $::spare_gates $name]] > 1} {
      set role ${role}_[expr {[dict get $seen $role] - 1}]
    }
    lappend members $role $master
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set width [expr {round(1.2 * $area / (2.0 * $row_h))}]
  set points [spare_points $width [expr {2 * $row_h}]]

  # Build each group in two rows at its point
  set group 0
  set cells 0
  set kept {}
  foreach point $points {
    lassign $point x0 y0
    set prefix spare_$group
    set inputs {}
    set x $x0
    set y $y0
    foreach {role master} $members {
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      if {$x + [$master getWidth] > $x0 + $width} {
        set x $x0
        incr y $row_h
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$master getType] ne "CORE_ANTENNACELL"} {
          lappend inputs $iterm
        }
      }
      if {$role ne "flop"} {
        lappend kept $inst
      }
      incr cells
    }
    foreach tie [tie_low $block $prefix $inputs] {
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      lappend kept $tie
      incr x [[$tie getMaster] getWidth]
      incr cells
    }
    incr group
  }

  # Join the new cells to the supplies
  # Cells made here, unlike those of the repair commands, get no supply
  # connection of their own.
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          error "spare_cells: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
      }
    }
  }

  # Keep the gates and ties from repair, but not the flip-flops
  # A dont_touch flip-flop stops the clock tree builder.
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  puts "spare_cells: $group groups, $cells cells, pitch $::spare_pitch_um um"
}

# Put each revision bit's unused tie cell beside the one that drives it
# Both are kept untouched, so that a change of metal alone can move the
# bit's net from one to the other.
proc pair_revision_cells {} {
  set block [ord::get_db_block]
  set pairs 0
  foreach inst [$block getInsts] {
    if {![regexp "$::revision_pattern" [$inst getName]] || [[$inst getMaster] getName] ne $::spare_tie_low} {
      continue
    }
    regsub {u_low$} [$inst getName] u_high other_name
    set other [$block findInst $other_name]
    if {$other eq "NULL"} {
      error "spare_cells: no tie-high cell beside [$inst getName]"
    }
    set low_net [[$inst findITerm L_LO] getNet]
    set high_net [[$other findITerm L_HI] getNet]
    if {$low_net ne "NULL" && [llength [$low_net getITerms]] > 1} {
      lassign [list $inst $other] value spare
    } elseif {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1} {
      lassign [list $other $inst] value spare
    } else {
      error "spare_cells: neither cell of [$inst getName] drives the bit"
    }
    lassign [$value getLocation] x y
    $spare setLocation [expr {$x + [[$value getMaster] getWidth]}] $y
    $spare setPlacementStatus PLACED
    foreach cell [list $value $spare] {
      $cell setDoNotTouch 1
      foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
    incr pairs
  }
  if {$pairs != 8} {
    error "spare_cells: $pairs metal revision pairs found, 8 expected"
  }
  puts "spare_cells: $pairs metal revision pairs placed side by side"
}
