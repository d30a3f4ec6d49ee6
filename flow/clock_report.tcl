# ----------------------------------------------------------------------
# clock_report.tcl: insertion delay by rib and port skew
# ----------------------------------------------------------------------

# Arrivals are read as sign-off reads them, at the rising edge of each
# register clock pin, midway between early and late, at each corner.
# The mean runs over every register of clk, with macros and clock gates
# left out.

namespace eval ::clock_report {}

proc ::clock_report::arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc ::clock_report::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::clock_report::is_register {inst} {
  expr {![[$inst getMaster] isBlock] && ![string match *lgcp* [[$inst getMaster] getName]]}
}

# register and macro clock pins below a net, through buffers, inverters
# and clock gates
proc ::clock_report::sinks_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match *lgcp* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc ::clock_report::statistics {values} {
  if {![llength $values]} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# ----------------------------------------------------------------------
# Registers of clk
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set corners {slow fast}
set clk_net [[$block findBTerm clk] getNet]

set arrivals {}
foreach iterm [::clock_report::sinks_below $clk_net] {
  if {![::clock_report::is_register [$iterm getInst]]} {
    continue
  }
  set pin [get_pins [::clock_report::pin_name $iterm]]
  set name [get_full_name $pin]
  foreach corner $corners {
    set time [::clock_report::arrival $pin $corner]
    if {$time ne ""} {
      dict set arrivals $corner $name $time
    }
  }
}
if {![dict size $arrivals]} {
  error "clock_report: no register of clk has an arrival"
}

set means {}
foreach corner $corners {
  dict set means $corner [lindex [::clock_report::statistics [dict values [dict get $arrivals $corner]]] 1]
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock tree of clk: rising-edge arrival at the register clock pins, midway"
puts $report "between early and late, in ns."
puts $report ""
puts $report [format "%-8s %8s %8s %8s %8s" corner registers mean min max]
foreach corner $corners {
  lassign [::clock_report::statistics [dict values [dict get $arrivals $corner]]] count mean low high
  puts $report [format "%-8s %8d %8.3f %8.3f %8.3f" $corner $count $mean $low $high]
}

# ----------------------------------------------------------------------
# Insertion delay by tap and rib
# ----------------------------------------------------------------------

# Each tap buffer names its region, and its input net names its column
# of the spine.
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(tap|sram)_(.+)$} [$inst getName] -> kind region]} {
    lappend taps [list $region $kind $inst]
  }
}

puts $report ""
if {![llength $taps]} {
  puts $report "No spine taps: the tree builder built the whole tree."
} else {
  puts $report "Insertion delay by tap (registers) and SRAM tap (macro clock pins)."
  puts $report ""
  puts $report [format "%-14s %-10s %-22s %8s %8s %8s %8s %8s" tap kind column corner sinks mean min max]
  set ribs {}
  foreach tap [lsort -index 0 $taps] {
    lassign $tap region kind inst
    set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    while {[string match clock_pad_* [$driver getName]]} {
      set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    }
    set column [string map {clock_ ""} [$driver getName]]
    set sinks [::clock_report::sinks_below [[$inst findITerm X] getNet]]
    foreach corner $corners {
      set values {}
      foreach iterm $sinks {
        set pin [get_pins [::clock_report::pin_name $iterm]]
        set name [get_full_name $pin]
        if {$kind eq "sram"} {
          set time [::clock_report::arrival $pin $corner]
        } elseif {[dict exists $arrivals $corner $name]} {
          set time [dict get $arrivals $corner $name]
        } else {
          set time ""
        }
        if {$time ne ""} {
          lappend values $time
        }
      }
      lassign [::clock_report::statistics $values] count mean low high
      puts $report [format "%-14s %-10s %-22s %8s %8d %8.3f %8.3f %8.3f" $region $kind $column $corner $count $mean $low $high]
      if {$kind eq "tap"} {
        dict lappend ribs [list $column $corner] {*}$values
      }
    }
  }

  # A rib is a column of the spine with every tap that hangs from it.
  puts $report ""
  puts $report "Insertion delay by rib (registers of all its taps)."
  puts $report ""
  puts $report [format "%-22s %8s %8s %8s %8s %8s" rib corner registers mean min max]
  foreach key [lsort [dict keys $ribs]] {
    lassign $key column corner
    lassign [::clock_report::statistics [dict get $ribs $key]] count mean low high
    puts $report [format "%-22s %8s %8d %8.3f %8.3f %8.3f" $column $corner $count $mean $low $high]
  }
}

# ----------------------------------------------------------------------
# Port skew
# ----------------------------------------------------------------------

# Port registers are those that a clk input port reaches or that feed a
# clk output port, grouped by the edge of the port.
set die [$block getDieArea]
proc ::clock_report::edge_of {bterm die} {
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  return east
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name in {clk tck rst_n trst_n scan_en test_mode}} {
    continue
  }
  set edge [::clock_report::edge_of $bterm $die]
  set port [get_ports $name]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach pin [get_fanout -from $port -endpoints_only] {
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
      if {[llength $clock_pin]} {
        dict set port_registers $edge [get_full_name $clock_pin] 1
      }
    }
  } else {
    foreach pin [get_fanin -to $port -startpoints_only] {
      if {![string match */CLK [get_full_name $pin]]} {
        continue
      }
      dict set port_registers $edge [get_full_name $pin] 1
    }
  }
}

puts $report ""
puts $report "Port skew: port registers against the mean of all registers of clk."
puts $report ""
puts $report [format "%-8s %-8s %10s %10s %10s %10s" edge corner registers mean_ns skew_ns worst]
set worst_skew 0.0
foreach edge [lsort [dict keys $port_registers]] {
  foreach corner $corners {
    set mean [dict get $means $corner]
    set values {}
    set worst ""
    set skew 0.0
    foreach name [dict keys [dict get $port_registers $edge]] {
      if {![dict exists $arrivals $corner $name]} {
        continue
      }
      set time [dict get $arrivals $corner $name]
      lappend values $time
      if {abs($time - $mean) >= $skew} {
        set skew [expr {abs($time - $mean)}]
        set worst $name
      }
    }
    if {$edge in {north south}} {
      set worst_skew [expr {max($worst_skew, $skew)}]
    }
    lassign [::clock_report::statistics $values] count average
    puts $report [format "%-8s %-8s %10d %10.3f %10.3f %s" $edge $corner $count $average $skew $worst]
  }
}
puts $report ""
puts $report [format "Worst port skew at the north and south edges: %.3f ns" $worst_skew]
close $report
puts [format "Clock report: worst port skew at the north and south edges %.3f ns, written to %s" $worst_skew $::env(CLOCK_REPORT)]
