# Damage the clock entry of a saved stage in memory, to see its check fail

# One root gate is moved a few sites and freed, and a second mux is hung on
# the clk net. Nothing is saved.
source [file join [file dirname [info script]] common.tcl]
set stage final
if {[info exists ::env(CLOCK_STAGE)] && $::env(CLOCK_STAGE) ne ""} {
  set stage $::env(CLOCK_STAGE)
}
read_db $::out/$stage.odb
set block [ord::get_db_block]
lassign [clock_entry_cells] mux gates
set gate [lindex $gates 0]
lassign [$gate getLocation] x y
$gate setPlacementStatus PLACED
$gate setLocation [expr {$x + 10 * [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
set copy [odb::dbInst_create $block [$mux getMaster] clock_entry_damage_mux]
[$copy findITerm A0] connect [[$block findBTerm clk] getNet]
[$copy findITerm X] connect [odb::dbNet_create $block clock_entry_damage_net]
puts "clock_entry_fails: moved and freed [$gate getName], hung [$copy getName] on the clk net"
check_clock_entry damaged_$stage
