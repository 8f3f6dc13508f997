# Timing view of the block at one corner and mode

# Each view is written in a session of its own, because with several
# corners loaded the fast view takes the slow corner's clock-to-output and
# hides hold misses at the chip.

# Read the flow's libraries at this corner alone, and the final layout
# common.tcl takes its corners from FLOW_CORNERS and sets ::out to the
# layout's folder, so the view's own files go to view_out.
set ::env(FLOW_CORNERS) $::env(VIEW_CORNER)
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] port_timing.tcl]
read_db $::out/final.odb
set_thread_count $::env(FLOW_THREADS)

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view_out $::env(VIEW_OUT)
array set mode_clock {func clk shift scan_clk}

# Copy the mode's constraints without port drivers
# The chip drives the ports, and a driver left in the SDC would be counted
# into every input arc a second time. func.sdc already skips it under
# ::timing_view, and shift.sdc sets it unguarded, so the line is dropped.
set stream [open constraints/$mode.sdc]
set lines [split [read $stream] "\n"]
close $stream
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set view_sdc $view_out/view_${mode}_$corner.sdc
set stream [open $view_sdc w]
puts $stream [join $kept "\n"]
close $stream
puts "timing_view: $mode at $corner, [expr {[llength $lines] - [llength $kept]}] driver lines left out of constraints/$mode.sdc"

# Time the mode on the corner's extracted wires
# The parasitics are read first, because the SDC picks the register nearest
# the mean clock arrival as the port budgets' reference when it is read, and
# again after it, because a load set later is timed wrongly until then.
set ::clock_tree_built 1
set ::timing_view 1
read_spef -corner $corner $::env(VIEW_SPEF)
read_sdc $view_sdc
read_spef -corner $corner $::env(VIEW_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Measure insertion delay at every clock pin of the mode's clock
# An arrival is taken midway between early and late, as the port budgets
# take it; macros are listed apart from the registers.
set clock $mode_clock($mode)
set flops {}
set macros {}
foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate]} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 5 $pin]
  set at [string first "($clock ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length "($clock ^) r "]}] end] %f:%f early late] != 2} {
    error "timing_view: no rising arrival of $clock at [get_full_name $pin]"
  }
  set time [expr {($early + $late) / 2.0}]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    lappend macros $time
  } else {
    lappend flops $time
  }
}
if {![llength $flops]} {
  error "timing_view: $clock reaches no register"
}
set mean [mean_clock_arrival $clock]
set stream [open $view_out/clock_${mode}_$corner.txt w]
puts $stream [format "clock %s mode %s corner %s" $clock $mode $corner]
puts $stream [format "registers %d min %.4f max %.4f mean %.4f spread %.4f" [llength $flops] \
  [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] \
  [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] \
  [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]]
if {[llength $macros]} {
  puts $stream [format "macros %d min %.4f max %.4f" [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
}
puts $stream [format "budget_reference %.4f" $mean]
close $stream
puts "timing_view: $clock reaches [llength $flops] registers and [llength $macros] macros, mean arrival $mean ns"

# Probe the port paths of the flat block, then write the model
write_port_timing [get_ports $::probe_ports($mode)] $view_out/ports_${mode}_$corner.block.txt
write_timing_model -library_name stowe_csc_${mode}_$corner $view_out/stowe_csc_${mode}_$corner.lib
puts "timing_view: wrote $view_out/stowe_csc_${mode}_$corner.lib"
