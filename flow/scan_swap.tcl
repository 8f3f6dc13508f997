# Scan flip-flops

source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Replace each flip-flop by its scan twin under the same name
# The data input of the scan mux is tied to the flip-flop's own output
# until the chains are stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq_([12])$} $master_name -> drive]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_$drive] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect [[$twin findITerm Q] getNet]
  incr swapped
}
puts "scan_swap: $swapped flip-flops replaced by scan flip-flops"

# Fail on any flip-flop left without a scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match sg13g2_sdfrbpq_* [$master getName]] && ![string match sg13g2_slgcp_* [$master getName]]} {
    error "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
  }
}

save_stage 2_scan
