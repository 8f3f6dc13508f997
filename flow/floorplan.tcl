# Floorplan

source [file join [file dirname [info script]] common.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design stowe_csc
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Measure the cells, counting flip-flops at their scan size
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match sg13g2_dfrbpq_* [$master getName]]} {
    set area $scan_area
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: %d flip-flops, %.0f um2 of cells with scan" $flops $cell_area]

# Find the macros by their place in the hierarchy
proc macro_of {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no macro matches $pattern"
}
foreach bank {a b} {
  foreach index {0 1 2 3} {
    set coef($bank$index) [macro_of "u_bank_${bank}\[./\].*u_sram_${index}\[./\]"]
  }
}
set linebuf(class) [macro_of {u_linebuf_class[./]}]
set linebuf(mask) [macro_of {u_linebuf_mask[./]}]

set big [[ord::get_db] findMaster $::macro_512]
set big_w [expr {[$big getWidth] / double($dbu)}]
set big_h [expr {[$big getHeight] / double($dbu)}]
set small [[ord::get_db] findMaster $::macro_256]
set small_w [expr {[$small getWidth] / double($dbu)}]
set small_h [expr {[$small getHeight] / double($dbu)}]

# Snap to the placement grid
proc snap_x {value} {
  return [expr {round($value / $::site_w) * $::site_w}]
}
proc snap_y {value} {
  return [expr {round($value / $::row_h) * $::row_h}]
}

# Lay out the macros and their keep-outs in the core
# Each bank has two rows facing each other across a channel; the central
# band between the inner rows carries the pipeline from west to east.
proc plan_for {width height} {
  global big_w big_h small_w small_h
  set row_w [expr {2 * $big_w + $::macro_gap_um}]
  set west [snap_x [expr {$::west_strip_share * ($width - $row_w)}]]
  set east [expr {$west + $row_w}]
  set channel [snap_y $::channel_um]
  set south_edge_y 0.0
  set south_inner_y [snap_y [expr {$big_h + $channel}]]
  set north_edge_y [expr {$height - $big_h}]
  set north_inner_y [snap_y [expr {$north_edge_y - $channel - $big_h}]]
  set band_low [expr {$south_inner_y + $big_h}]
  set band_high $north_inner_y

  # Macros: name x y orientation
  # The two macros of a row stand a few microns apart: where they abut, the
  # kit's deck marks Metal1 and N-well spacing between their edge shapes.
  set macros {}
  lappend macros [list a2 $west $north_edge_y R0]
  lappend macros [list a3 [expr {$west + $big_w + $::macro_gap_um}] $north_edge_y R0]
  lappend macros [list a0 $west $north_inner_y MX]
  lappend macros [list a1 [expr {$west + $big_w + $::macro_gap_um}] $north_inner_y MX]
  lappend macros [list b0 $west $south_inner_y R0]
  lappend macros [list b1 [expr {$west + $big_w + $::macro_gap_um}] $south_inner_y R0]
  lappend macros [list b2 $west $south_edge_y MX]
  lappend macros [list b3 [expr {$west + $big_w + $::macro_gap_um}] $south_edge_y MX]

  # Line buffers sit on the inner south row at its east end, pins north
  # They stop where the row stops, so the east strip stays open from north
  # to south for the wires of the tile statistics and the outputs.
  set linebuf_y [snap_y [expr {$band_low + 2.0 * $::row_h}]]
  set mask_x [snap_x [expr {$east - $small_w}]]
  set class_x [snap_x [expr {$mask_x - $small_w - 2.0 * $::halo_logic_um}]]
  lappend macros [list class $class_x $linebuf_y MX]
  lappend macros [list mask $mask_x $linebuf_y MX]

  # Keep-outs: xlo ylo xhi yhi
  set halo $::halo_logic_um
  set across $::halo_channel_um
  set keepouts {}
  lappend keepouts [list [expr {$west - $halo}] [expr {$north_edge_y - $across}] [expr {$east + $halo}] $height]
  lappend keepouts [list [expr {$west - $halo}] [expr {$north_inner_y - $halo}] [expr {$east + $halo}] [expr {$north_inner_y + $big_h + $across}]]
  lappend keepouts [list [expr {$west - $halo}] [expr {$south_inner_y - $across}] [expr {$east + $halo}] [expr {$band_low + $halo}]]
  lappend keepouts [list [expr {$west - $halo}] 0.0 [expr {$east + $halo}] [expr {$big_h + $across}]]
  lappend keepouts [list [expr {$class_x - $halo}] $band_low [expr {$east + $halo}] [expr {$linebuf_y + $small_h + $halo}]]
  set east_pins_low [expr {$band_low + $::halo_logic_um}]
  return [list $width $height $macros $keepouts $band_low $band_high $west $east $east_pins_low]
}

# Add up the area that rectangles cover, overlaps once
proc covered_area {rects width height} {
  set xs [list 0.0 $width]
  set ys [list 0.0 $height]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend xs [expr {max(0.0, min($width, $x0))}] [expr {max(0.0, min($width, $x1))}]
    lappend ys [expr {max(0.0, min($height, $y0))}] [expr {max(0.0, min($height, $y1))}]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set total 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    set xm [expr {($xa + $xb) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      set ym [expr {($ya + $yb) / 2.0}]
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$xm > $x0 && $xm < $x1 && $ym > $y0 && $ym < $y1} {
          set total [expr {$total + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $total
}

# Take the frozen outline and report the utilization that it gives
# The outline must sit on the placement grid, or the rows would not fill it.
set width $::die_width_um
set height $::die_height_um
if {abs([snap_x $width] - $width) > 1e-6 || abs([snap_y $height] - $height) > 1e-6} {
  error "floorplan: the outline $width x $height um is off the grid of $::site_w x $::row_h um"
}
lassign [plan_for $width $height] width height macros keepouts band_low band_high west east east_pins_low
set blocked [covered_area $keepouts $width $height]
set free [expr {$width * $height - $blocked}]
set utilization [expr {$cell_area / $free}]
puts [format "floorplan: core %.2f x %.2f um (%.3f mm2), fixed; %.0f um2 under macros and keep-outs, %.0f um2 free" \
  $width $height [expr {$width * $height / 1e6}] $blocked $free]
puts [format "floorplan: starting utilization %.1f%% (cells with scan over the free area), requirement %.0f%%%s" \
  [expr {100.0 * $utilization}] [expr {100.0 * $::util_target}] \
  [expr {$utilization > $::util_target + 0.0005 ? ", over it" : ""}]]
puts [format "floorplan: central band %.1f um high, west strip %.1f um, east strip %.1f um" \
  [expr {$band_high - $band_low}] $west [expr {$width - $east}]]

# Make the die and the rows
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site CoreSite

# Lay tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the macros
foreach entry $macros {
  lassign $entry key x y orientation
  if {[info exists coef($key)]} {
    set inst $coef($key)
  } else {
    set inst $linebuf($key)
  }
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-8s %-44s at (%.2f, %.2f) %s" $key [$inst getName] $x $y $orientation]
}

# Keep cells out of the macro halos
foreach rect $keepouts {
  lassign $rect x0 y0 x1 y1
  set x0 [expr {max(0.0, $x0)}]
  set y0 [expr {max(0.0, $y0)}]
  set x1 [expr {min($width, $x1)}]
  set y1 [expr {min($height, $y1)}]
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
cut_rows -halo_width_x $::halo_logic_um -halo_width_y $::halo_logic_um

# Pins: stream in and clocks on the west, outputs on the east, inside the band
set band_pins_low [expr {$band_low + $::halo_logic_um}]
set band_pins_high [expr {$band_high - $::halo_logic_um}]
set west_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  if {[string match cls_* $name] || [string match tile_* $name] || [string match scan_out* $name]} {
    lappend east_pins $name
  } else {
    lappend west_pins $name
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:$band_pins_low-$band_pins_high
set_io_pin_constraint -pin_names $east_pins -region right:$east_pins_low-$band_pins_high
set_io_pin_constraint -pin_names {clk} -region left:[expr {($band_low + $band_high) / 2.0 - 5.0}]-[expr {($band_low + $band_high) / 2.0 + 5.0}]
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 1.26
puts [format "floorplan: %d pins west, %d pins east" [llength $west_pins] [llength $east_pins]]

# Fix the clock mux and the root gates beside the clk pin
# The tree is built below them; dont_touch keeps the tree builder and the
# repairs from copying, sizing or moving them, and every stage checks them.
foreach entry [clock_entry_plan] {
  lassign $entry inst x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set distance [expr {(abs(([$pin xMin] + [$pin xMax]) / 2 - ($x + [[$inst getMaster] getWidth] / 2)) \
    + abs(([$pin yMin] + [$pin yMax]) / 2 - ($y + [[$inst getMaster] getHeight] / 2))) / double($dbu)}]
  puts [format "floorplan: %-32s %-16s fixed at (%.2f, %.2f) %s, %.1f um from the clk pin" \
    [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient $distance]
}

save_stage 1_floorplan
