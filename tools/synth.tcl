# Stowe-CSC synthesis

set top stowe_csc
set out $env(SYNTH_OUT)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set_thread_count $env(SYNTH_THREADS)

# Read the slow corner, macros last
puts "synth: reading the slow corner"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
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

# Synthesize
puts "synth: mapping to the kit cells"
synthesize -stages $out/stages -removed $out/removed.txt

# Write the reports
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt

# Sum cells and area by unit, two levels deep
set units {}
foreach cell [get_cells *] {
  set levels [lrange [split [get_full_name $cell] /] 0 end-1]
  set unit [join [lrange $levels 0 1] /]
  if {$unit eq ""} {
    set unit (top)
  }
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0 0 0.0}
  }
  lassign [dict get $units $unit] cells flops macros area
  incr cells
  if {[get_property $cell is_macro]} {
    incr macros
  } else {
    set area [expr {$area + [get_property $cell area]}]
    if {[string match sg13g2_dfrbpq_* [get_property $cell ref_name]]} {
      incr flops
    }
  }
  dict set units $unit [list $cells $flops $macros $area]
}
set report [open $out/area_by_unit.txt w]
puts $report [format "%-32s %8s %8s %7s %12s" unit cells flops macros "area um2"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] cells flops macros area
  puts $report [format "%-32s %8d %8d %7d %12.1f" $unit $cells $flops $macros $area]
}
close $report

# Write the flat netlist
write_netlist -flat $env(SYNTH_NETLIST)
puts "synth: wrote $env(SYNTH_NETLIST)"
