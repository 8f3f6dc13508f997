# Cell area by floorplan region

# Regions follow the macros: two bank rows and their channel at each edge,
# the central band between the inner rows, and the strips west and east.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set xs {}
set big_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::macro_512} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend big_y [list [$box yMin] [$box yMax]]
  }
}
set west [tcl::mathfunc::min {*}$xs]
set east [tcl::mathfunc::max {*}$xs]
set rows [lsort -unique -integer -index 0 $big_y]
if {[llength $rows] != 4} {
  error "report_regions: expected four macro rows, found [llength $rows]"
}
lassign [lindex $rows 0] south_edge_low south_edge_high
lassign [lindex $rows 1] south_inner_low south_inner_high
lassign [lindex $rows 2] north_inner_low north_inner_high
lassign [lindex $rows 3] north_edge_low north_edge_high
set regions [list \
  [list west_strip [$core xMin] [$core yMin] $west [$core yMax]] \
  [list bank_b_channel $west $south_edge_high $east $south_inner_low] \
  [list central_band $west $south_inner_high $east $north_inner_low] \
  [list bank_a_channel $west $north_inner_high $east $north_edge_low] \
  [list east_strip $east [$core yMin] [$core xMax] [$core yMax]]]

# Add up the free area of each region from its rows
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set free($name) 0.0
  set used($name) 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {max([$box xMin], $x0)}]
    set right [expr {min([$box xMax], $x1)}]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$right > $left && $middle > $y0 && $middle < $y1} {
      set free($name) [expr {$free($name) + ($right - $left) * double([$box dy]) / ($dbu * $dbu)}]
    }
  }
}

# Add up the cells placed in each region
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      set used($name) [expr {$used($name) + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
      break
    }
  }
}
puts [format "%-16s %12s %12s %8s" region "cells um2" "free um2" "fill"]
foreach region $regions {
  set name [lindex $region 0]
  set fill [expr {$free($name) > 0 ? 100.0 * $used($name) / $free($name) : 0.0}]
  puts [format "%-16s %12.0f %12.0f %7.1f%%" $name $used($name) $free($name) $fill]
}
