# Metal-only change on the routed design

source [file join [file dirname [info script]] common.tcl]
read_db $::env(ECO_BASE)/final.odb
read_sdc $::env(FLOW_SDC)
source $::platform/setRC.tcl
set_thread_count $::env(FLOW_THREADS)
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::touched {}
set ::used {}
set cells_before [llength [$block getInsts]]

# Centre of an instance, in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean centre of the instances on a net
proc net_centre {net} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    incr xs $x
    incr ys $y
    incr count
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# Unused spare of a role nearest a point
proc take_spare {role x y} {
  set block [ord::get_db_block]
  set best ""
  set distance -1
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\[0-9\]+_${role}\$" $name] || $name in $::used} {
      continue
    }
    lassign [centre $inst] sx sy
    set d [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < 0 || $d < $distance} {
      set best $inst
      set distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no spare $role left"
  }
  lappend ::used [$best getName]
  puts [format "eco: %s takes the place of %s, %.1f um from its loads" [$best getName] $role [expr {$distance / double([$block getDefUnits])}]]
  return $best
}

# Move one pin onto a net, remembering both nets for routing again
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    lappend ::touched [$old getName]
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  lappend ::touched [$net getName]
  $inst setDoNotTouch $kept
  puts "eco: [$inst getName]/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

# Net of a name, new if there is none
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Net or instance of the plan, whose names the netlist writes without
# the database's escapes before brackets
proc plan_object {kind key} {
  set block [ord::get_db_block]
  set name $::eco_plan($key)
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco: no [string tolower $kind] $name for $key"
}

proc plan_net {key} {
  return [plan_object Net $key]
}

proc plan_inst {key} {
  return [plan_object Inst $key]
}

# Net of the same buffer tree with room for one more load, nearest a point
# A net of the reset tree may already drive the Liberty's eight loads, so
# a new flip-flop takes its reset from the nearest branch of the same
# tree that has room.
proc net_with_room {net x y} {
  set root $net
  while 1 {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set root [[[$driver getInst] findITerm A] getNet]
  }
  set best ""
  set distance -1
  set pending [list $root]
  while {[llength $pending] > 0} {
    set candidate [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$candidate getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
    set driver [$candidate getFirstOutput]
    if {$loads >= $::spare_tie_fanout || $driver eq "NULL"} {
      continue
    }
    lassign [centre [$driver getInst]] dx dy
    set d [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < 0 || $d < $distance} {
      set best $candidate
      set distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no net of the tree of [$net getName] has room for a load"
  }
  return $best
}

# Open the global routes for the change
global_route -start_incremental

# Hold DROP_DISABLE beside the threshold register, on its gated clock
set threshold [plan_inst threshold]
set disable [take_spare flop {*}[centre $threshold]]
set disable_net [eco_net eco_drop_disable]
reconnect $disable D [plan_net write_data_net]
reconnect $disable CLK [plan_net threshold_clock]
reconnect $disable RESET_B [net_with_room [plan_net threshold_reset] {*}[centre $disable]]
reconnect $disable Q $disable_net

# Copy it for the strip beside the threshold's copy
set active [plan_inst threshold_active]
set copy [take_spare flop {*}[centre $active]]
set active_net [eco_net eco_disable_active]
reconnect $copy D $disable_net
reconnect $copy CLK [plan_net threshold_active_clock]
reconnect $copy RESET_B [net_with_room [plan_net threshold_active_reset] {*}[centre $copy]]
reconnect $copy Q $active_net

# Clear the drop bit of each record while the strip's copy is set
# The mux passes the comparison when the copy is low and its tied-low
# input when it is high.
set drop_net [plan_net drop_net]
set record_pins {}
foreach iterm [$drop_net getITerms] {
  if {[$iterm isInputSignal] && [regexp {u_records\W+g_entry\W+\d+\W+\W*data\W+0\W} "[[$iterm getInst] getName] "]} {
    lappend record_pins $iterm
  }
}
if {[llength $record_pins] != 4} {
  error "eco: [llength $record_pins] record pins on [$drop_net getName], 4 expected"
}
set mux [take_spare mux2 {*}[net_centre $drop_net]]
set gated_net [eco_net eco_record_drop]
reconnect $mux A0 $drop_net
reconnect $mux S $active_net
reconnect $mux X $gated_net
foreach iterm $record_pins {
  reconnect [$iterm getInst] [[$iterm getMTerm] getName] $gated_net
}

# Read DROP_DISABLE back in bit 8 of the response
# The response register loads on every read, and the address hit of
# DROP_THRESHOLD implies the read hit that selects the read data, so an OR
# into its data input gives the register's bit 8.
if {$::eco_plan(address_hit_polarity) != 1} {
  error "eco: the plan has only an inverted address hit"
}
set response [plan_inst response]
set response_net [plan_net response_net]
lassign [centre $response] rx ry
set gate [take_spare a21oi $rx $ry]
set invert [take_spare inv_0 $rx $ry]
set inverted_net [eco_net eco_response_n]
set response_new [eco_net eco_response]
reconnect $gate A1 [plan_net address_hit]
reconnect $gate A2 $disable_net
reconnect $gate B1 $response_net
reconnect $gate Y $inverted_net
reconnect $invert A $inverted_net
reconnect $invert Y $response_new
reconnect $response D $response_new

# Set bit 0 of the metal revision
set low [plan_inst revision_low]
set high [plan_inst revision_high]
set low_net [[$low findITerm L_LO] getNet]
set high_net [[$high findITerm L_HI] getNet]
if {$high_net eq "NULL"} {
  set high_net [eco_net eco_revision_0]
  reconnect $high L_HI $high_net
}
foreach iterm [$low_net getITerms] {
  if {[$iterm getInst] ne $low} {
    reconnect [$iterm getInst] [[$iterm getMTerm] getName] $high_net
  }
}

# Check the loads of every changed net against the Liberty's limit
set ::touched [lsort -unique $::touched]
foreach name $::touched {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads > $::spare_tie_fanout && [$net getSigType] ne "CLOCK"} {
    error "eco: $name drives $loads loads, over $::spare_tie_fanout"
  }
}

# Route again only the nets whose pins changed
foreach name $::touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $::used] spares used, [llength $::touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::out/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0
check_antennas

# Confirm that no cell came or went
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  error "eco: $cells_before cells before and $cells_after after"
}
puts "eco: $cells_after cells, none added or removed"

# Save the changed design and its views
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
save_stage final
write_verilog $::out/final.v
write_verilog -include_pwr_gnd $::out/final_power.v
check_placement -verbose
extract_corners final
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -through [get_nets eco_*] -digits 3 -format full_clock_expanded
report_checks -path_delay min -through [get_nets eco_*] -digits 3 -format full_clock_expanded
write_abstract_lef -bloat_occupied_layers $::out/stowe_csc.lef
