# Library setup that every stage reads

source [file join [file dirname [info script]] settings.tcl]

set ::pdk_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set ::platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::tech_lef $::pdk_lib/sg13g2_stdcell/lef/sg13g2_tech.lef
set ::macro_512 RM_IHPSG13_1P_512x64_c2_bm_bist
set ::macro_256 RM_IHPSG13_1P_256x32_c2_bm_bist
set ::out $::env(FLOW_OUT)

# Read the technology, cells and macros
read_lef $::tech_lef
read_lef $::pdk_lib/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [list $::macro_512 $::macro_256] {
  read_lef $::pdk_lib/sg13g2_sram/lef/$macro.lef
}

# Read the timing corners, slow and fast unless FLOW_CORNERS names others
# A report that must see one corner alone runs in a session of its own,
# because with several corners loaded a clock's latency mixes them.
# The standard cells' Liberty is the platform's, which the sign-off reads
# too; the macros' is the kit's (the platform has no view of the 256x32
# macro, and its 512x64 view writes a load limit as a string).
set ::corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)] && [string trim $::env(FLOW_CORNERS)] ne ""} {
  set ::corners [string trim $::env(FLOW_CORNERS)]
}
array set ::cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set ::macro_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners {*}$::corners
foreach corner $::corners {
  if {![info exists ::cell_corner($corner)]} {
    error "common: no Liberty for corner $corner"
  }
  read_liberty -corner $corner $::platform/lib/sg13g2_stdcell_$::cell_corner($corner).lib
  foreach macro [list $::macro_512 $::macro_256] {
    read_liberty -corner $corner $::pdk_lib/sg13g2_sram/lib/${macro}_$::macro_corner($corner).lib
  }
}

# Load a saved stage
proc load_stage {name} {
  read_db $::out/$name.odb
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
}

# Save a stage
# The DEF for other readers gets the grid's generated vias as rectangles.
# Every stage first checks that the clock entry stands as planned.
set ::flow_dir [file dirname [info script]]
proc save_stage {name} {
  check_clock_entry $name
  write_db $::out/$name.odb
  write_def $::out/$name.router.def
  puts [exec python3 $::flow_dir/expand_vias.py $::out/$name.router.def $::out/$name.def]
}

# Clock entry
# The clock mux and the root gates are found by name, and their places
# follow from the clk pin and the rows, so every stage can check them.
proc clock_entry_cells {} {
  set muxes {}
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp $::clock_mux_pattern $name]} {
      lappend muxes $inst
    } elseif {[regexp $::root_gate_pattern $name]} {
      lappend gates $inst
    }
  }
  if {[llength $muxes] != 1} {
    error "clock entry: [llength $muxes] cells match the clock mux, one wanted"
  }
  if {[llength $gates] != $::root_gate_count} {
    error "clock entry: [llength $gates] cells match the root gates, $::root_gate_count wanted"
  }
  set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
  return [list [lindex $muxes 0] $gates]
}

# The row that holds a point, or an error
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
      return $row
    }
  }
  error "clock entry: no row at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}

# Places of the clock mux and the root gates: the mux in the row of the
# clk pin, a gap in from the west edge, and the gates in a column beside
# it, over the two rows below and the two above. Returns a list of
# {instance x y orientation} in database units.
proc clock_entry_plan {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign [clock_entry_cells] mux gates
  set bterm [$block findBTerm clk]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    error "clock entry: the clk pin is not placed"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] > [[$block getDieArea] xMin] + $dbu} {
    error "clock entry: the clk pin is not on the west edge"
  }
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gap [expr {round($::clock_entry_gap_um * $dbu)}]
  set row [row_at $gap $pin_y]
  set row_h [[$row getBBox] dy]
  set site_w [[$row getSite] getWidth]
  set mux_x [expr {$gap / $site_w * $site_w}]
  set mux_y [[$row getBBox] yMin]
  set plan [list [list $mux $mux_x $mux_y [$row getOrient]]]
  set gate_x [expr {($mux_x + [[$mux getMaster] getWidth] + $gap) / $site_w * $site_w}]
  set offset [expr {-($::root_gate_count / 2)}]
  foreach gate $gates {
    set y [expr {$mux_y + $offset * $row_h}]
    set gate_row [row_at $gate_x $y]
    lappend plan [list $gate $gate_x [[$gate_row getBBox] yMin] [$gate_row getOrient]]
    incr offset
  }
  return $plan
}

# Cells of the clock network from the clk pin down to the registers
# Buffers, inverters, muxes and gates are followed through their outputs;
# registers, macros and clock gates' enables end the walk.
proc clock_network_cells {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm clk] getNet]
  set todo [list $net]
  set seen [dict create [$net getName] 1]
  set cells {}
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set gate [expr {[$master findMTerm GCLK] ne "NULL"}]
      if {[$master isSequential] && !$gate} {
        continue
      }
      if {$gate && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {[dict exists $cells [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output getIoType] eq "OUTPUT" && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend todo $next
        }
      }
    }
  }
  return [dict values $cells]
}

# Fail the stage unless the mux and the root gates stand as planned, fixed
# and untouched, with no other mux on the clock path
proc check_clock_entry {stage} {
  set problems {}
  foreach entry [clock_entry_plan] {
    lassign $entry inst x y orient
    set name [$inst getName]
    lassign [$inst getLocation] at_x at_y
    if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} {
      lappend problems "$name at ($at_x, $at_y) [$inst getOrient], planned ($x, $y) $orient"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed (FIRM, FIXED in DEF)"
    }
    if {![$inst isDoNotTouch]} {
      lappend problems "$name is not dont_touch"
    }
  }
  set muxes {}
  foreach inst [clock_network_cells] {
    if {[string match sg13g2_mux* [[$inst getMaster] getName]]} {
      lappend muxes [$inst getName]
    }
  }
  if {[llength $muxes] != 1} {
    lappend problems "[llength $muxes] mux cells on the clock path ([join $muxes {, }]), one wanted"
  }
  if {[llength $problems]} {
    foreach problem $problems {
      puts "clock entry: FAIL: $problem"
    }
    error "clock entry: $stage breaks the planned clock entry"
  }
  lassign [clock_entry_cells] mux gates
  puts "clock entry: $stage keeps [$mux getName] and [llength $gates] root gates fixed and untouched, one mux on the clock path"
}

# Extraction of the routed design at each corner
# Writes TAG.spef at the rules' own values and TAG_CORNER.spef for each
# loaded corner, with the capacitance unit scaled as the sign-off reads it,
# and reads each into its corner. The cut resistances are set to the
# kit's first, and the platform's estimate settings again afterwards, so
# that changed nets are still estimated as in every other stage.
proc kit_cut_resistances {} {
  set tech [[ord::get_db] getTech]
  set stream [open $::tech_lef]
  set layer ""
  set count 0
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set found [$tech findLayer $layer]
      if {$found ne "NULL" && [$found getType] eq "CUT"} {
        $found setResistance $ohms
        incr count
      }
    }
  }
  close $stream
  if {$count < 5} {
    error "extract: only $count cut resistances found in $::tech_lef"
  }
  return $count
}

proc extract_corners {tag} {
  set cuts [kit_cut_resistances]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/$::extraction_rules
  write_spef $::out/$tag.spef
  foreach corner $::corners {
    set scale $::extraction_scale($corner)
    set in [open $::out/$tag.spef]
    set out [open $::out/${tag}_$corner.spef w]
    set found 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
        puts $out "*C_UNIT $scale PF"
        set found 1
        break
      }
      puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$found} {
      error "extract: no capacitance unit of 1 PF in $::out/$tag.spef"
    }
    read_spef -corner $corner $::out/${tag}_$corner.spef
    puts [format "extract: %s at %s, capacitance times %.2f, %d cut resistances from the kit" $tag $corner $scale $cuts]
  }
  source $::platform/setRC.tcl
}

# Clock arrival at a pin at one corner, midway between early and late, as
# the sign-off takes it for port budgets and port-register skew
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    error "no rising arrival of clk at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of the flip-flops, without clock gates, macros and the
# spare flip-flops, whose clock pins are tied low
proc flop_clock_pins {} {
  set flops {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_memory] || [get_property $cell is_macro]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
    lappend flops $pin
  }
  return $flops
}

# Port registers: the flip-flops that capture an input or drive an output.
# The test controls are left out, because the functional mode holds them
# by case analysis and scan_en alone reaches every flip-flop. Returns two
# lists of cell names, those that capture and those that drive.
proc port_registers {flop_pins} {
  set flop_names [dict create]
  foreach pin $flop_pins {
    dict set flop_names [get_full_name [get_cells -of_objects $pin]] 1
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set capture [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $flop_names $cell]} {
      dict set capture $cell 1
    }
  }
  set launch [dict create]
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $flop_names $cell]} {
      dict set launch $cell 1
    }
  }
  return [list [dict keys $capture] [dict keys $launch]]
}

# Cells that layout must not add
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_sdfbbp_1 sg13g2_dfrbp_* sg13g2_sdfrbp_*}
