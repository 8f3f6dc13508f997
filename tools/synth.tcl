# Stowe-CSC synthesis

set top stowe_csc
set out $env(SYNTH_OUT)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set_thread_count $env(SYNTH_THREADS)

# Read the slow corner, macros last
# The standard cells come from the platform's Liberty, the file that layout
# and sign-off read; the kit's copy is another revision.
puts "synth: reading the slow corner"
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Estimate wires from LEF
# Without LEF the library's wire-load model is used, and the design then
# maps to more than twice the cells.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Bar cells that layout adds or cannot handle
# Layout swaps only sg13g2_dfrbpq for its scan twin, so the other
# flip-flops and the latches are barred too. Barring the clock gates
# stops new ones from being inferred; the instantiated ones stay.
set_dont_use -quiet {
  sg13g2_sdf*
  sg13g2_dfrbp_*
  sg13g2_dlh* sg13g2_dll*
  sg13g2_slgcp_* sg13g2_lgcp_*
  sg13g2_dlygate*
  sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
  sg13g2_IOPad*
}

# Keep every register of the RTL
# The RTL-to-netlist check pairs registers by name, so none may be
# merged, dropped for a constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units for the area report
# Logic is still optimized across their borders.
set_keep_hierarchy -all -across

# Read the design and the functional constraints
puts "synth: reading [llength $argv] source files"
read_rtl -top $top {*}$argv
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Build fan-out trees for a flow that keeps them
# By default the synthesis tool builds every fan-out tree of a design this
# size from plain buffers, for a flow that removes them before placement
# and builds them anew. This flow keeps the netlist's buffers (placement
# repairs on top of them), so the trees are built as timing needs them.
set_layout_estimate -figures {hand_over 0}

# Synthesize
puts "synth: mapping to the kit cells"
synthesize -stages $out/stages -removed $out/removed.txt

# Write the reports
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt

# Sum cells and area by unit, two levels deep, and by class
# Flip-flops count at the size of their scan twins, which layout swaps in
# before the starting utilization is measured.
set scan_extra [expr {[get_property [get_lib_cells */sg13g2_sdfrbpq_1] area] - [get_property [get_lib_cells */sg13g2_dfrbpq_1] area]}]
set fields {cells nflops macros flops gates bufinv tie logic}
set units {}
foreach cell [get_cells *] {
  set levels [lrange [split [get_full_name $cell] /] 0 end-1]
  set unit [join [lrange $levels 0 1] /]
  if {$unit eq ""} {
    set unit (top)
  }
  foreach field $fields {
    if {![info exists sum($unit,$field)]} {
      set sum($unit,$field) 0
    }
  }
  if {[lsearch -exact $units $unit] < 0} {
    lappend units $unit
  }
  incr sum($unit,cells)
  set ref [get_property $cell ref_name]
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr sum($unit,macros)
    continue
  } elseif {[string match sg13g2_dfrbpq_* $ref]} {
    incr sum($unit,nflops)
    set class flops
    set area [expr {$area + $scan_extra}]
  } elseif {[string match sg13g2_slgcp_* $ref]} {
    set class gates
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $ref]} {
    set class bufinv
  } elseif {[string match sg13g2_tie* $ref]} {
    set class tie
  } else {
    set class logic
  }
  set sum($unit,$class) [expr {$sum($unit,$class) + $area}]
}
set report [open $out/area_by_unit.txt w]
puts $report "# area in um2, flip-flops at scan size; bufinv: buffers and inverters"
set line "%-34s %6s %6s %3s %10s %8s %8s %6s %10s %10s"
set row "%-34s %6d %6d %3d %10.1f %8.1f %8.1f %6.1f %10.1f %10.1f"
puts $report [format $line unit cells flops mac flops gates bufinv tie logic total]
foreach field $fields {
  set sum(all,$field) 0
}
foreach unit [concat [lsort $units] all] {
  set values {}
  set total 0.0
  foreach field $fields {
    lappend values $sum($unit,$field)
    if {$unit ne "all"} {
      set sum(all,$field) [expr {$sum(all,$field) + $sum($unit,$field)}]
    }
    if {[lsearch -exact {flops gates bufinv tie logic} $field] >= 0} {
      set total [expr {$total + $sum($unit,$field)}]
    }
  }
  puts $report [format $row [expr {$unit eq "all" ? "(all)" : $unit}] {*}$values $total]
}
close $report

# Write the flat netlist
write_netlist -flat $env(SYNTH_NETLIST)
puts "synth: wrote $env(SYNTH_NETLIST)"
