# Scan chain stitching by location

# Chains run west to east, one in each horizontal slice of the placed
# flip-flops, so that scan_in sits on the west edge and scan_out on the east.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set count [llength $flops]
if {$count < $::scan_chains} {
  error "scan_stitch: only $count scan flip-flops"
}

# Keep the reset synchronizer's two stages next to each other
# Its first stage may feed only the second, so the second follows it in the
# chain and the pair is sorted as one.
set first_stage NULL
set second_stage NULL
foreach inst $flops {
  set name [$inst getName]
  if {[regexp {u_reset_sync[./\\]+sync_q(_reg)?[\\\[_]*0[\\\]]*(\$.*)?$} $name]} {
    set first_stage $inst
  } elseif {[regexp {u_reset_sync[./\\]+sync_q(_reg)?[\\\[_]*1[\\\]]*(\$.*)?$} $name]} {
    set second_stage $inst
  }
}
if {$first_stage eq "NULL" || $second_stage eq "NULL"} {
  error "scan_stitch: reset synchronizer stages not found"
}
set units {}
foreach inst $flops {
  if {$inst eq $first_stage || $inst eq $second_stage} {
    continue
  }
  lappend units [list $inst]
}
lappend units [list $first_stage $second_stage]

# Sort the units south to north and cut them into slices
proc unit_y {unit} {
  return [lindex [[lindex $unit end] getLocation] 1]
}
proc unit_x {unit} {
  return [lindex [[lindex $unit end] getLocation] 0]
}
set units [lsort -command {apply {{a b} {expr {[unit_y $a] - [unit_y $b]}}}} $units]
set chains {}
set start 0
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  set taken 0
  set slice {}
  set want [expr {($count * ($chain + 1)) / $::scan_chains - ($count * $chain) / $::scan_chains}]
  while {$taken < $want && $start < [llength $units]} {
    set unit [lindex $units $start]
    lappend slice $unit
    incr taken [llength $unit]
    incr start
  }
  set slice [lsort -command {apply {{a b} {expr {[unit_x $a] - [unit_x $b]}}}} $slice]
  set ordered {}
  foreach unit $slice {
    lappend ordered {*}$unit
  }
  lappend chains $ordered
}

# Wire each chain from scan_in to scan_out
set lengths {}
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  set ordered [lindex $chains $chain]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $net
  }
  foreach inst $ordered {
    set pin [$inst findITerm SCD]
    $pin disconnect
    $pin connect $net
    set net [[$inst findITerm Q] getNet]
  }

  # Drop the constant that drove scan_out in the netlist
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    if {[llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  $output connect $net
  lappend lengths [llength $ordered]
}
puts "scan_stitch: $count flip-flops in $::scan_chains chains of [join $lengths {, }]"
