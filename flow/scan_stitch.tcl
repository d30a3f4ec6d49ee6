# ----------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by location
# ----------------------------------------------------------------------

set clk_chains 8

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------

# The clock pin is traced back through buffers, inverters and clock
# gates to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set flops {clk {} tck {}}
set roots {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $net]} {
    dict set roots $net [clock_port $net]
  }
  set port [dict get $roots $net]
  if {![dict exists $flops $port]} {
    error "scan_stitch: [$inst getName] is clocked from '$port', neither clk nor tck"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $x $y $inst]
}

# ----------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------

# Every scan output stays a port in functional mode, so each chain ends
# on a control or configuration register whose value is known from
# reset on. Data registers and the SRAM read registers never end a
# chain, because the macros' outputs are unknown until a read.
set end_registers {
  clk {
    u_config.u_registers.*
    u_front.cycle_phase u_front.startup_count u_front.shift_register u_front.bypass_register u_front.slot_valid
    u_gate.*_running u_gate.*_waiting u_gate.*_count u_gate.chirp_index u_gate.flush_active u_gate.stream_enable
    u_cube.*.u_cube_bank.wait_valid u_cube.*.u_cube_bank.pin_write_valid
    u_cube.*.u_collar.*_issued u_cube.*.u_collar.*_pending
    u_cube.u_cube_reader.flight_* u_cube.u_cube_reader.announced_*
    u_cube.u_cube_writer.write_select u_cube.u_cube_writer.*_at_pins u_cube.u_cube_writer.last_landed
    u_bist.u_controller.*
  }
  tck {
    u_bist.u_test_register.done_last
  }
}

# register name without bit indices and synthesis suffix
proc register_name {inst} {
  set name [string map {\\ ""} [$inst getName]]
  regsub {\$.*$} $name "" name
  regsub -all {\[[0-9]+\]} $name "" name
  return $name
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Sources of a net's fan-in cone, as kind and instance or port: flop,
# macro, port, tie, gate or open. The walk stops at registers.
proc cone_sources {net} {
  set sources {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict size $seen] > 5000} {
      lappend sources [list open "over 5000 nets"]
      break
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend sources [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] == 0} {
        lappend sources [list open "the undriven net [$net getName]"]
      }
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} {
      lappend sources [list macro $inst]
    } elseif {[string match sg13g2_sdf* $cell]} {
      lappend sources [list flop $inst]
    } elseif {[string match sg13g2_tie* $cell]} {
      lappend sources [list tie $inst]
    } elseif {[string match sg13g2_*gcp* $cell]} {
      lappend sources [list gate $inst]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  return $sources
}

proc first_stage {inst} {
  return [regexp {\.stage1(\$|$)} [$inst getName]]
}

proc has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  set driver [net_driver [$reset getNet]]
  return [expr {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# A register that ends a chain has a reset and loads only from tie cells
# and from registers that have a reset and do not hold SRAM read data
# or a synchronizer's first stage. Returns why it cannot end a chain.
proc end_fault {inst} {
  if {[first_stage $inst]} {
    return "it is a synchronizer first stage"
  }
  if {![has_reset $inst]} {
    return "it has no reset"
  }
  foreach source [cone_sources [[$inst findITerm D] getNet]] {
    lassign $source kind item
    switch $kind {
      tie {}
      port {
        return "it loads from the input port $item"
      }
      macro {
        return "it loads from the SRAM [$item getName]"
      }
      gate {
        return "it loads from the clock gate [$item getName]"
      }
      open {
        return "its cone holds $item"
      }
      flop {
        if {[first_stage $item]} {
          return "it loads from the synchronizer first stage [$item getName]"
        }
        if {![has_reset $item]} {
          return "it loads from [$item getName], which has no reset"
        }
        foreach second [cone_sources [[$item findITerm D] getNet]] {
          if {[lindex $second 0] eq "macro"} {
            return "it loads from [$item getName], which holds SRAM read data"
          }
        }
      }
    }
  }
  return ""
}

# listed registers that may end a chain
set candidates {}
set refused {}
foreach port {clk tck} {
  set patterns [dict get $end_registers $port]
  dict set candidates $port {}
  foreach flop [dict get $flops $port] {
    set inst [lindex $flop 2]
    set name [register_name $inst]
    set listed 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set listed 1
        break
      }
    }
    if {!$listed} {
      continue
    }
    set fault [end_fault $inst]
    if {$fault eq ""} {
      dict lappend candidates $port $flop
    } else {
      lappend refused "[$inst getName]: $fault"
    }
  }
}
if {[llength $refused] > 0} {
  puts "scan_stitch: [llength $refused] listed registers cannot end a chain, such as [lindex $refused 0]"
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# Each clk chain takes one band of rows, east along its lower half and
# back west along its upper half, so both ends lie at the west edge.
proc serpentine {band} {
  set band [lsort -integer -index 1 $band]
  set half [expr {[llength $band] / 2}]
  set lower [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 0 [lrange $band $half end]]
  return [concat $lower $upper]
}

proc clk_bands {clk_flops count} {
  set clk_flops [lsort -integer -index 1 $clk_flops]
  set total [llength $clk_flops]
  set bands {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    lappend bands [serpentine [lrange $clk_flops $start [expr {$end - 1}]]]
    set start $end
  }
  return $bands
}

proc port_location {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chain ports, clock and the flop that a plain serpentine ends on
set chains {}
set chain 0
foreach band [clk_bands [dict get $flops clk] $clk_chains] {
  lappend chains [list scan_out\[$chain\] clk [lindex $band end]]
  incr chain
}
lappend chains [list scan_tck_out tck [lindex [serpentine [dict get $flops tck]] end]]

# An end register adds the way from the serpentine's end to itself and
# on to the output port. The chain whose best register adds least takes
# it first.
set ends {}
set detours {}
while {[dict size $ends] < [llength $chains]} {
  set best {}
  foreach entry $chains {
    lassign $entry scan_out port last
    if {[dict exists $ends $scan_out]} {
      continue
    }
    if {[llength [dict get $candidates $port]] == 0} {
      error "scan_stitch: no listed register is left to end $scan_out"
    }
    lassign [port_location $scan_out] port_x port_y
    lassign $last last_x last_y
    set direct [expr {abs($last_x - $port_x) + abs($last_y - $port_y)}]
    foreach flop [dict get $candidates $port] {
      lassign $flop x y
      set detour [expr {abs($x - $last_x) + abs($y - $last_y) + abs($x - $port_x) + abs($y - $port_y) - $direct}]
      if {$best eq "" || $detour < [lindex $best 0]} {
        set best [list $detour $scan_out $port $flop]
      }
    }
  }
  lassign $best detour scan_out port flop
  dict set ends $scan_out $flop
  dict set detours $scan_out $detour
  dict set candidates $port [lsearch -all -inline -not -exact [dict get $candidates $port] $flop]
}

# The end registers leave their bands before the bands are cut again, so
# the chains stay balanced.
proc without {flops excluded} {
  set kept {}
  foreach flop $flops {
    if {$flop ni $excluded} {
      lappend kept $flop
    }
  }
  return $kept
}

set chains {}
set chain 0
foreach band [clk_bands [without [dict get $flops clk] [dict values $ends]] $clk_chains] {
  set scan_out scan_out\[$chain\]
  lappend chains [list scan_in\[$chain\] $scan_out [concat $band [list [dict get $ends $scan_out]]]]
  incr chain
}
set band [serpentine [without [dict get $flops tck] [dict values $ends]]]
lappend chains [list scan_tck_in scan_tck_out [concat $band [list [dict get $ends scan_tck_out]]]]

set microns [expr {double([$block getDbUnitsPerMicron])}]
foreach entry $chains {
  lassign $entry scan_in scan_out chain
  puts [format "Scan chain end: %-13s %s, %.0f um added" $scan_out [[lindex $chain end 2] getName] \
          [expr {[dict get $detours $scan_out] / $microns}]]
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# net after the port's input buffers
proc input_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  while {[llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm X] getNet]
  }
  return $net
}

# The RTL ties each scan output low. The tie cell at the end of the
# port's buffers is replaced by a buffer fed from the chain, which keeps
# a buffer at the port.
proc feed_scan_output {port source} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "scan_stitch: $port has no driver to replace"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      break
    }
    if {![string match sg13g2_buf_* $master]} {
      error "scan_stitch: $port is driven by $master, not by buffers and a tie"
    }
    set net [[$inst findITerm A] getNet]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
    error "scan_stitch: the tie cell behind $port drives more than the port"
  }

  set location [$inst getLocation]
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_scan]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
}

set lengths {}
foreach entry $chains {
  lassign $entry scan_in scan_out chain
  set previous [input_net $scan_in]
  foreach flop $chain {
    set inst [lindex $flop 2]
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    set previous [$output getNet]
  }
  feed_scan_output $scan_out $previous
  lappend lengths [llength $chain]
}

# the new port buffers join the supply nets
global_connect

set clk_lengths [lrange $lengths 0 end-1]
if {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1} {
  error "scan_stitch: clk chains are not balanced: $clk_lengths"
}
puts "Scan chains: clk $clk_lengths, tck [lindex $lengths end]"
