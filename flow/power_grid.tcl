# Power grid

source [file join [file dirname [info script]] common.tcl]
load_stage 2_scan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]

# Join every supply pin to its rail
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the spines under the taps at W/6, W/2 and 5W/6, straps at W/18 between
set spine_pair [expr {2.0 * $::spine_width_um + $::spine_gap_um}]
set edge_pitch [expr {round(2.0 * $width)}]
set strap_pair [expr {2.0 * $::tm1_strap_width_um + $::spine_gap_um}]
set spines {}
set straps {}
for {set slot 1} {$slot < 18} {incr slot} {
  set x [expr {round($width * $slot / 18.0 / 0.01) * 0.01}]
  if {$slot % 6 == 3} {
    lappend spines $x
  } else {
    lappend straps $x
  }
}

# Build the standard-cell grid
# The Metal1 rails run parallel to Metal5, so they join the TopMetal1 straps
# directly. Metal5 lies only over the macros, where it ties the TopMetal1
# straps together and feeds the macros, and stays free for signals elsewhere.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach x $spines {
  add_pdn_stripe -grid core -layer TopMetal1 -width $::spine_width_um -spacing $::spine_gap_um -pitch $edge_pitch -offset [expr {$x - $spine_pair / 2.0}] -extend_to_boundary
}
foreach x $straps {
  add_pdn_stripe -grid core -layer TopMetal1 -width $::tm1_strap_width_um -spacing $::spine_gap_um -pitch $edge_pitch -offset [expr {$x - $strap_pair / 2.0}] -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross every macro's Metal4 supply bars with Metal5 straps
# The 25 um pitch puts two VDD straps over the short VDD! bars next to the
# pin edge, whichever way up the macro is.
define_pdn_grid -name macros -macro -cells [list $::macro_512 $::macro_256] -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $::m5_strap_width_um -spacing 2.0 -pitch 25.0 -offset 6.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# Make the six taps per rail at the spines' ends, three north and three south
set top_layer [$tech findLayer TopMetal1]
set spine_dbu [expr {round($::spine_width_um * $dbu)}]
set tap_dbu [expr {round($::tap_height_um * $dbu)}]
set top_dbu [$core yMax]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setIoType INPUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $top_layer || [$box getDX] != $spine_dbu || [$box yMin] > 0 || [$box yMax] < $top_dbu} {
        continue
      }
      foreach {y0 y1} [list 0 $tap_dbu [expr {$top_dbu - $tap_dbu}] $top_dbu] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $top_layer [$box xMin] $y0 [$box xMax] $y1
        $bpin setPlacementStatus FIRM
      }
    }
  }
  set taps [llength [$bterm getBPins]]
  puts "power_grid: $net_name has $taps taps"
  if {$taps != 6} {
    error "power_grid: $net_name needs 6 taps, found $taps"
  }
}

# Check that every supply reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_grid
