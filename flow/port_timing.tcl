# Port path timing referred to the clock pin

# Margin of one reported path
# The outside delay, the clock latency of the reference register and the
# pessimism removal on that side are taken off, so the margin counts from
# the clock edge at the block's clock pin, as a timing model gives it.
proc path_margin {text name direction check} {
  set half launch
  set edge ""
  set port_time ""
  set arrival ""
  set required ""
  set uncertainty 0.0
  set pessimism 0.0
  foreach line [split $text "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[string match "*data arrival time" $line] && $arrival eq ""} {
      set arrival [lindex $fields 0]
      set half capture
    } elseif {[string match "*data required time" $line] && $required eq ""} {
      set required [lindex $fields 0]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time] && $half eq "capture"} {
      set edge $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+\S+\s+clock uncertainty} $line -> delay] && $half eq "capture"} {
      set uncertainty $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism} $line -> delay]} {
      set pessimism $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((in|out)\)} $line -> delay time pin] && $pin eq $name} {
      set port_time $time
    }
  }
  if {$arrival eq "" || $required eq "" || $edge eq "" || $port_time eq ""} {
    error "port_timing: cannot read the $check path of $name"
  }
  if {$direction eq "input"} {
    set data [expr {$arrival - $port_time}]
    set limit [expr {$required - $pessimism}]
  } else {
    set data $arrival
    set limit [expr {$edge + $uncertainty}]
  }
  return [expr {$check eq "max" ? $limit - $data : $data - $limit}]
}

# Delay of a path from an input port straight to an output port
proc through_delay {text name check} {
  set start ""
  set end ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+\S+\s+\((in|out)\)} $line -> delay time side]} {
      if {$side eq "in" && $start eq ""} {
        set start $time
      } elseif {$side eq "out"} {
        set end $time
      }
    }
  }
  if {$start eq "" || $end eq ""} {
    error "port_timing: cannot read the $check path from $name straight to an output"
  }
  return [expr {$end - $start}]
}

# Write the setup and hold margin of the worst path through each port
# The report lists the worst paths of each path group (a removal check apart
# from a data check), and the worst margin of the register paths is kept.
# A path from an input port straight to an output port has no register to
# refer to, so its delay between the two ports is kept on a line of its own
# (the longest for max, the shortest for min). Its slack would not serve:
# the flat block derates the reference register's latency early on one side
# and late on the other, which the model, timed from the clock pin, has not.
# The flat block and its model are probed alike.
proc write_port_timing {ports path} {
  set out [open $path w]
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach check {max min} {
      if {$direction eq "input"} {
        set report [list report_checks -from $port -path_delay $check -digits 4 -group_path_count 100 -endpoint_path_count 1]
      } else {
        set report [list report_checks -to $port -path_delay $check -digits 4 -group_path_count 100 -endpoint_path_count 100]
      }
      with_output_to_variable text $report
      if {[string first "slack" $text] < 0} {
        puts $out "$name $direction $check none"
        continue
      }

      # Read each path of the report
      set margin ""
      set through ""
      foreach path [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
        if {[regexp {^\s*\S+ \(input port} $path] && [regexp {Endpoint: \S+ \(output port} $path]} {
          set delay [through_delay $path $name $check]
          if {$through eq "" || ($check eq "max" && $delay > $through) || ($check eq "min" && $delay < $through)} {
            set through $delay
          }
          continue
        }
        set path_margin [path_margin $path $name $direction $check]
        if {$margin eq "" || $path_margin < $margin} {
          set margin $path_margin
        }
      }
      if {$margin eq "" && $through eq ""} {
        error "port_timing: no $check path through $name"
      }
      if {$margin eq ""} {
        puts $out "$name $direction $check none"
      } else {
        puts $out [format "%s %s %s %.4f" $name $direction $check $margin]
      }
      if {$through ne ""} {
        puts $out [format "%s through %s %.4f" $name $check $through]
      }
    }
  }
  close $out
}

# Ports probed in each mode
set ::probe_ports(func) {pix_valid pix_data[0] pix_data[47] cls_ready tile_ready pix_ready cls_valid cls_data[0] cls_data[31] tile_valid tile_data[63] scan_out[0]}
set ::probe_ports(shift) {scan_in[0] scan_in[7] pix_valid rst_n cls_ready scan_out[0] scan_out[7] cls_valid pix_ready}
