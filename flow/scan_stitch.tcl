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
# Chain order
# ----------------------------------------------------------------------

# A chain must not end on a synchronizer's first stage, whose output
# would then leave the block as well as feed the second stage.
proc last_not_first_stage {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![regexp {\.stage1(\$|$)} [[lindex $chain $index 2] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan_stitch: a chain holds only synchronizer first stages"
  }
  set entry [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $entry]]
}

# Each clk chain takes one band of rows, east along its lower half and
# back west along its upper half, so both ends lie at the west edge.
proc serpentine {band} {
  set band [lsort -integer -index 1 $band]
  set half [expr {[llength $band] / 2}]
  set lower [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 0 [lrange $band $half end]]
  return [concat $lower $upper]
}

set clk_flops [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $clk_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $clk_chains}]
  lappend chains [list scan_in\[$chain\] scan_out\[$chain\] [last_not_first_stage [serpentine [lrange $clk_flops $start [expr {$end - 1}]]]]]
  set start $end
}
lappend chains [list scan_tck_in scan_tck_out [last_not_first_stage [serpentine [dict get $flops tck]]]]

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
