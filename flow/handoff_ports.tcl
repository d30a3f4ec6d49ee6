# ----------------------------------------------------------------------
# handoff_ports.tcl: worst slack at every port, for the read-back
# ----------------------------------------------------------------------

# worst slack of the paths from an input or to an output, or none
proc port_slack {port direction side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.4f $worst]
}

# one line a port: name, direction, setup and hold slack
proc write_port_slacks {out} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} {
      continue
    }
    puts $out "port\t$name\t$direction\t[port_slack $port $direction max]\t[port_slack $port $direction min]"
  }
}

# late and early arrival of a clock's rising edge at a register pin
proc clock_arrival {clock pin} {
  with_output_to_variable report [list report_arrival -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "handoff_ports.tcl: no arrival of $clock at $pin"
  }
  return [list [format %.4f $late] [format %.4f $early]]
}
