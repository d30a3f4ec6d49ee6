# ----------------------------------------------------------------------
# signoff_clock_trunk.tcl: average current of the clock trunks
# ----------------------------------------------------------------------

foreach lef $::env(TRUNK_LEFS) {
  read_lef $lef
}
foreach library $::env(TRUNK_LIBS) {
  read_liberty $library
}
read_def $::env(TRUNK_DEF)

set load_scale 1.25
set derating   0.5
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set faults {}

proc fail {message} {
  puts "signoff_clock_trunk: FAIL, $message"
  exit 1
}

# ----------------------------------------------------------------------
# Supply, clocks and limits
# ----------------------------------------------------------------------

# the supply of the power run's corner, from its first Liberty file
set stream [open [lindex $::env(TRUNK_LIBS) 0]]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*"?([0-9.]+)} $text -> volts]} {
  fail "[lindex $::env(TRUNK_LIBS) 0] states no nom_voltage"
}

read_sdc $::env(TRUNK_SDC)
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [get_full_name $source] [get_property $clock period]
  }
}
if {![llength $clocks]} {
  fail "the constraints define no clock on a port"
}

# DC limits in mA per um of width, or per cut
set stream [open $::env(TRUNK_TECH_LEF)]
set layer ""
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> limit]} {
    set dc_limit($layer) $limit
  }
}
close $stream
if {![array size dc_limit]} {
  fail "$::env(TRUNK_TECH_LEF) sets no DC current limit"
}

# ----------------------------------------------------------------------
# Wire capacitance
# ----------------------------------------------------------------------

# Extraction gives each net's wire capacitance, which is spread over its
# wires by length.
file mkdir $::env(TRUNK_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TRUNK_RULES)
set spef [file join $::env(TRUNK_OUT) clock_trunk.spef]
write_spef $spef
read_spef $spef

proc wire_capacitance {name} {
  sta::redirect_string_begin
  report_net -digits 6 $name
  set report [sta::redirect_string_end]
  # a range gives its larger end
  if {![regexp {Wire capacitance:\s*([-0-9.eE+]+)} $report -> range]} {
    fail "no wire capacitance is reported for $name"
  }
  return [tcl::mathfunc::max {*}[regexp -all -inline {[0-9.]+(?:[eE][-+]?[0-9]+)?} $range]]
}

proc pin_capacitance {iterm} {
  set master [[$iterm getInst] getMaster]
  set pins [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
  if {![llength $pins]} {
    fail "no Liberty pin for [$master getName]/[[$iterm getMTerm] getName]"
  }
  return [get_property [lindex $pins 0] capacitance]
}

# ----------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------

# The trunk is the net of the clock port and every net of its tree that
# is routed on a non-default rule, so the spine and the ribs.
proc tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach output [[$iterm getInst] getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL" || [$next getSigType] ne "CLOCK"} continue
        if {$next in $found} continue
        lappend found $next
        lappend queue $next
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------
# Wire graph
# ----------------------------------------------------------------------

proc node {layer x y} {
  return "$layer $x $y"
}

# Segments and vias of a net's wire as edges between nodes. A branch that
# starts inside another wire splits it there.
proc wire_edges {net} {
  global tech
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set edges {}
  set last {}
  set width 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set ruled 0
        set last {}
      } \
      $odb::dbWireDecoder_JUNCTION {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set ruled 0
        set value [$decoder getJunctionValue]
        if {![info exists junction($value)]} {
          fail "[$net getName] branches from the point $value, which its wire does not hold"
        }
        lassign [split $junction($value)] - x y
        set last [node [$layer getName] $x $y]
      } \
      $odb::dbWireDecoder_RULE {
        set width [[$decoder getRule] getWidth]
        set ruled 1
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint] x y
        set here [node [$layer getName] $x $y]
        if {$last ne "" && $last ne $here} {
          lappend edges [list wire [$layer getName] $width $last $here]
        }
        set last $here
        set junction([$decoder getJunctionId]) $here
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        if {$opcode == $odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        set cuts 0
        set cut_layer ""
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "CUT"} {
            incr cuts
            set cut_layer [[$box getTechLayer] getName]
          }
        }
        if {$opcode == $odb::dbWireDecoder_VIA && [$via hasParams]} {
          set parameters [$via getViaParams]
          set cuts [expr {[$parameters getNumCutRows] * [$parameters getNumCutCols]}]
          set cut_layer [[$parameters getCutLayer] getName]
        }
        if {$last eq ""} {
          fail "[$net getName] has a via with no point before it"
        }
        lassign [split $last] from_layer x y
        set layer [$decoder getLayer]
        set here [node [$layer getName] $x $y]
        lappend edges [list via $cut_layer $cuts $last $here]
        set last $here
        set junction([$decoder getJunctionId]) $here

        # the rule goes on across the via
        set width [$layer getWidth]
        set rule [$net getNonDefaultRule]
        if {$ruled && $rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
          set width [[$rule getLayerRule $layer] getWidth]
        }
      } \
      default {
      }
  }

  # split wires at nodes inside them
  set nodes {}
  foreach edge $edges {
    lappend nodes [lindex $edge 3] [lindex $edge 4]
  }
  set nodes [lsort -unique $nodes]
  set split {}
  foreach edge $edges {
    lassign $edge kind layer size from to
    if {$kind ne "wire"} {
      lappend split $edge
      continue
    }
    lassign $from - x1 y1
    lassign $to - x2 y2
    set inner {}
    foreach candidate $nodes {
      lassign $candidate on x y
      if {$on ne $layer || $candidate eq $from || $candidate eq $to} continue
      if {$x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2)} {
        lappend inner [list [expr {abs($y - $y1)}] $candidate]
      } elseif {$y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2)} {
        lappend inner [list [expr {abs($x - $x1)}] $candidate]
      }
    }
    set previous $from
    foreach entry [lsort -real -index 0 $inner] {
      lappend split [list wire $layer $size $previous [lindex $entry 1]]
      set previous [lindex $entry 1]
    }
    lappend split [list wire $layer $size $previous $to]
  }
  return $split
}

proc length_of {edge} {
  global units
  lassign [lindex $edge 3] - x1 y1
  lassign [lindex $edge 4] - x2 y2
  return [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($units)}]
}

# the wire node inside or nearest to a pin
proc pin_node {nodes box} {
  set best ""
  set distance 1e30
  foreach candidate $nodes {
    lassign $candidate - x y
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    if {$dx + $dy < $distance} {
      set distance [expr {$dx + $dy}]
      set best $candidate
    }
  }
  return [list $best $distance]
}

# ----------------------------------------------------------------------
# Currents
# ----------------------------------------------------------------------

set table [open [file join $::env(TRUNK_OUT) clock_trunk.csv] w]
puts $table "clock,net,kind,layer,width_um,cuts,downstream_pf,current_ma,density,limit,ratio,x_um,y_um"
set judged 0
set net_worst {}

foreach {port period} $clocks {
  set frequency [expr {1e9 / $period}]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "the clock port $port is not in the layout"
  }
  set root [$bterm getNet]
  set trunk {}
  foreach net [tree_nets $root] {
    if {$net eq $root || [$net getNonDefaultRule] ne "NULL"} {
      lappend trunk $net
    }
  }
  puts [format "%s: %.4g MHz, %d trunk nets of %d in its tree" $port [expr {$frequency / 1e6}] [llength $trunk] [llength [tree_nets $root]]]

  foreach net $trunk {
    set name [$net getName]
    set edges [wire_edges $net]
    if {![llength $edges]} {
      lappend faults "$name has no routed wire"
      continue
    }

    # wire capacitance by length
    set total_length 0.0
    foreach edge $edges {
      set total_length [expr {$total_length + [length_of $edge]}]
    }
    set per_um [expr {$total_length > 0 ? [wire_capacitance $name] / $total_length : 0}]

    # graph and pins
    set nodes {}
    foreach edge $edges {
      lappend nodes [lindex $edge 3] [lindex $edge 4]
    }
    set nodes [lsort -unique $nodes]
    foreach node $nodes {
      set adjacent($node) {}
      set pin_load($node) 0.0
    }
    set index 0
    foreach edge $edges {
      lappend adjacent([lindex $edge 3]) [list $index [lindex $edge 4]]
      lappend adjacent([lindex $edge 4]) [list $index [lindex $edge 3]]
      incr index
    }
    set driver ""
    foreach bterm [$net getBTerms] {
      lassign [pin_node $nodes [$bterm getBBox]] driver distance
    }
    foreach iterm [$net getITerms] {
      lassign [pin_node $nodes [$iterm getBBox]] at distance
      if {$distance > 2 * $units} {
        lappend faults "$name reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] only within [expr {$distance / double($units)}] um"
      }
      if {[$iterm isOutputSignal]} {
        set driver $at
      } else {
        set pin_load($at) [expr {$pin_load($at) + [pin_capacitance $iterm]}]
      }
    }
    if {$driver eq ""} {
      lappend faults "$name has no driver"
      array unset adjacent
      array unset pin_load
      continue
    }

    # breadth first from the driver, then loads summed towards it
    set order [list $driver]
    set parent($driver) {}
    set position 0
    while {$position < [llength $order]} {
      set node [lindex $order $position]
      incr position
      foreach entry $adjacent($node) {
        lassign $entry edge next
        if {[info exists parent($next)]} continue
        set parent($next) [list $edge $node]
        lappend order $next
      }
    }
    if {[llength $order] != [llength $nodes]} {
      lappend faults "$name is not in one piece: [expr {[llength $nodes] - [llength $order]}] of its wire nodes are cut off"
    }
    foreach node $order {
      set below($node) $pin_load($node)
    }
    set edge_load {}
    foreach edge $edges {
      lappend edge_load 0.0
    }
    foreach node [lreverse $order] {
      if {[llength $parent($node)] == 0} continue
      lassign $parent($node) edge up
      set load [expr {$below($node) + $per_um * [length_of [lindex $edges $edge]]}]
      lset edge_load $edge $load
      set below($up) [expr {$below($up) + $load}]
    }

    # Edges that close a loop, such as overlapping patches, take the
    # larger load of their two ends.
    set index 0
    foreach edge $edges {
      if {[lindex $edge_load $index] == 0.0} {
        set from [lindex $edge 3]
        set to [lindex $edge 4]
        set load 0.0
        foreach end [list $from $to] {
          if {[info exists below($end)] && $below($end) > $load} {
            set load $below($end)
          }
        }
        lset edge_load $index $load
      }
      incr index
    }

    # average current against the derated limit
    set worst {0 ""}
    set index 0
    foreach edge $edges {
      lassign $edge kind layer size from to
      set picofarads [lindex $edge_load $index]
      incr index
      set milliamperes [expr {$load_scale * $picofarads * 1e-12 * $volts * $frequency * 1e3}]
      if {![info exists dc_limit($layer)]} {
        lappend faults "the technology LEF sets no DC limit for $layer, which $name uses"
        continue
      }
      set limit [expr {$derating * $dc_limit($layer)}]
      if {$kind eq "wire"} {
        set width [expr {$size / double($units)}]
        set density [expr {$milliamperes / $width}]
        set cuts ""
      } else {
        set width ""
        set cuts $size
        set density [expr {$milliamperes / $cuts}]
      }
      set ratio [expr {$density / $limit}]
      lassign $from - x y
      set x [expr {$x / double($units)}]
      set y [expr {$y / double($units)}]
      puts $table [join [list $port $name $kind $layer $width $cuts [format %.6g $picofarads] [format %.6g $milliamperes] \
                           [format %.6g $density] [format %g $limit] [format %.4f $ratio] $x $y] ,]
      incr judged
      if {$ratio > [lindex $worst 0]} {
        set worst [list $ratio [format "%s %s, %.4g pF downstream, %.4g mA, %.4g %s against %g, at (%.2f, %.2f)" \
                                 $kind $layer $picofarads $milliamperes $density [expr {$kind eq "wire" ? "mA/um" : "mA/cut"}] \
                                 $limit $x $y]]
      }
      if {$ratio > 1.0} {
        lappend faults [format "%s %s %s at (%.2f, %.2f) carries %.4g mA, %.2f times the limit" $name $kind $layer $x $y $milliamperes $ratio]
      }
    }
    lappend net_worst [list [lindex $worst 0] $name [lindex $worst 1]]

    array unset adjacent
    array unset pin_load
    array unset parent
    array unset below
  }
}
close $table

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

puts "worst trunk nets, of [llength $net_worst]; every wire and via is in clock_trunk.csv"
foreach entry [lrange [lsort -real -decreasing -index 0 $net_worst] 0 19] {
  lassign $entry ratio name text
  puts [format "  %-40s %6.3f  %s" $name $ratio $text]
}

puts "supply $volts V, currents at $load_scale times, limit $derating times the technology LEF's DC limit"
puts "$judged wires and vias judged"
if {$judged == 0} {
  lappend faults "no trunk wire was judged"
}
set faults [lsort -unique $faults]
foreach fault [lrange $faults 0 19] {
  puts "FAULT: $fault"
}
if {[llength $faults] > 20} {
  puts "FAULT: and [expr {[llength $faults] - 20}] more"
}
if {[llength $faults]} {
  puts "signoff_clock_trunk: FAIL, [llength $faults] faults"
  exit 1
}
puts "signoff_clock_trunk: PASS"
