# Port timing of a written timing view

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_OUT)
set pdk_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source [file join [file dirname [info script]] port_timing.tcl]

# Wrap the block in a top with the same ports
set stream [open $::env(FLOW_OUT)/final.v]
set declarations {}
set names {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[regexp {^\s*wire\M} $line]} {
    break
  }
}
close $stream
if {[llength $names] < 10} {
  error "view_check: only [llength $names] ports in the header of final.v"
}
set wrapper $out/view_top_${mode}_$corner.v
set stream [open $wrapper w]
puts $stream "module stowe_csc_top ([join $names {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  stowe_csc u_block ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
puts $stream "endmodule"
close $stream

# Read the abstract and the model as the chip would
read_lef $pdk_lib/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $::env(VIEW_LEF)
read_liberty $out/stowe_csc_${mode}_$corner.lib
read_verilog $wrapper
link_design stowe_csc_top
set_thread_count $::env(FLOW_THREADS)

# Time the same ports with the same constraints
# Without registers in the top, the budgets count from the clock pin.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $out/view_${mode}_$corner.sdc
write_port_timing [get_ports $::probe_ports($mode)] $out/ports_${mode}_$corner.model.txt
puts "view_check: wrote $out/ports_${mode}_$corner.model.txt"
