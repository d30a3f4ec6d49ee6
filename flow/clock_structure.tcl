# ----------------------------------------------------------------------
# clock_structure.tcl: clock structure of the final layout, one corner
# ----------------------------------------------------------------------

proc fail {message} {
  puts "clock_structure: FAIL, $message"
  exit 1
}

foreach name {STRUCTURE_LEFS STRUCTURE_LIBS STRUCTURE_DEF STRUCTURE_SDC STRUCTURE_RULES STRUCTURE_SPEF
              STRUCTURE_CORNER STRUCTURE_CAP_SCALE STRUCTURE_REPORT SIGNOFF_MODE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(STRUCTURE_CORNER)

foreach lef $::env(STRUCTURE_LEFS) {
  read_lef $lef
}
foreach library $::env(STRUCTURE_LIBS) {
  read_liberty $library
}
read_def $::env(STRUCTURE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The first corner extracts, and each corner reads a copy whose
# capacitance unit carries the corner's scale.
set nominal $::env(STRUCTURE_SPEF)
if {![file exists $nominal]} {
  file mkdir [file dirname $nominal]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(STRUCTURE_RULES)
  write_spef $nominal.partial
  file rename -force $nominal.partial $nominal
}
set corner_spef [file rootname $nominal]_$corner.spef
set input [open $nominal]
set output [open $corner_spef w]
set scaled 0
while {[gets $input line] >= 0} {
  if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
    puts $output "*C_UNIT [expr {$value * $::env(STRUCTURE_CAP_SCALE)}] $unit"
    set scaled 1
    break
  }
  puts $output $line
}
fcopy $input $output
close $input
close $output
if {!$scaled} {
  fail "$nominal has no *C_UNIT line"
}
read_spef $corner_spef

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Clock-path slew limits are noted as the constraints set them.
set clock_slew_limits {}
rename ::set_max_transition ::structure_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
    foreach object [lindex $args end] {
      if {[catch {get_name $object} name]} {
        set name [lmap clock [get_clocks -quiet $object] {get_name $clock}]
      }
      foreach clock $name {
        lappend ::clock_slew_limits $clock $value
      }
    }
  }
  ::structure_set_max_transition {*}$args
}

# The port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(STRUCTURE_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Arrivals and slews
# ----------------------------------------------------------------------

namespace eval ::structure {}

# rising-edge arrival midway between early and late, as sign-off reads it
proc ::structure::arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc ::structure::late {pin} {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return $late
}

proc ::structure::slew {pin} {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || abs($slew) > 1e6} {
    return ""
  }
  return $slew
}

# The constraints' clock-path limit, else Liberty's limit of the pin,
# else its library's default.
proc ::structure::slew_limit {cell pin} {
  if {[dict exists $::clock_slew_limits clk]} {
    return [list [dict get $::clock_slew_limits clk] constraints]
  }
  if {[info exists ::structure::limits($cell/$pin)]} {
    return $::structure::limits($cell/$pin)
  }
  foreach library $::env(STRUCTURE_LIBS) {
    set stream [open $library]
    set default ""
    set current_cell ""
    set current_pin ""
    set found ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*default_max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
        set default $value
      } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        if {$current_cell eq $cell} {
          break
        }
        set current_cell $name
        set current_pin ""
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set current_pin $name
      } elseif {$current_cell eq $cell && $current_pin eq $pin
                && [regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
        set found $value
      }
    }
    close $stream
    if {$current_cell eq $cell && $found ne ""} {
      set ::structure::limits($cell/$pin) [list $found Liberty]
      return $::structure::limits($cell/$pin)
    }
    if {$current_cell eq $cell && $default ne ""} {
      set ::structure::limits($cell/$pin) [list $default "Liberty default"]
      return $::structure::limits($cell/$pin)
    }
  }
  fail "no slew limit applies at $cell/$pin"
}

proc ::structure::statistics {values} {
  if {![llength $values]} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc ::structure::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::structure::microns {value} {
  expr {$value / double($::units)}
}

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

# Registers of a clock are its rising-edge flops. Macros and cells that
# drive a clock, such as clock gates, are no sinks of the tree.
proc ::structure::registers {clock} {
  set found {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock] -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    if {$master eq "NULL" || [$master isBlock]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
      fail "$clock reaches [get_full_name $pin] with no rising arrival"
    }
    dict set found [get_full_name $pin] $time
  }
  if {![dict size $found]} {
    fail "$clock reaches no register"
  }
  return $found
}

set clk_registers [::structure::registers clk]
set tck_registers [::structure::registers tck]
lassign [::structure::statistics [dict values $clk_registers]] clk_count clk_mean clk_min clk_max

# worst slew at a register clock pin
proc ::structure::worst_slew {pins} {
  set worst {0.0 ""}
  foreach name $pins {
    set slew [slew [get_pins $name]]
    if {$slew eq ""} {
      fail "no slew at $name"
    }
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew $name]
    }
  }
  return $worst
}

set clk_pin_slew [::structure::worst_slew [dict keys $clk_registers]]
set tck_pin_slew [::structure::worst_slew [dict keys $tck_registers]]

# ----------------------------------------------------------------------
# Taps, pads and columns
# ----------------------------------------------------------------------

# register and macro clock pins below a net, through buffers, inverters
# and clock gates
proc ::structure::sinks_below {net} {
  set found {}
  set gates 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set next [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[string match *lgcp* $master]} {
        set next [[$inst findITerm GCLK] getNet]
        incr gates
      } else {
        lappend found $iterm
        continue
      }
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
  list $found $gates
}

proc ::structure::driver_of {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    return "NULL"
  }
  $output getInst
}

# Every tap hangs from a column of the spine through its own pads.
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^clock_(tap|sram)_(.+)$} [$inst getName] -> kind region]} {
    continue
  }
  set pads 0
  set driver [::structure::driver_of $inst]
  while {$driver ne "NULL" && [string match clock_pad_* [$driver getName]]} {
    incr pads
    set driver [::structure::driver_of $driver]
  }
  if {$driver eq "NULL" || ![string match clock_column_* [$driver getName]]} {
    fail "the tap [$inst getName] hangs from no column of the spine"
  }
  set column [string range [$driver getName] [string length clock_column_] end]
  dict set taps [$inst getName] [dict create inst $inst kind $kind region $region column $column pads $pads]
}
if {![dict size $taps]} {
  fail "the layout has no clock tap"
}

# ----------------------------------------------------------------------
# Rib wires
# ----------------------------------------------------------------------

proc ::structure::node {layer x y} {
  return "$layer $x $y"
}

# segments and vias of a net's wire, vias of no length
proc ::structure::wire_edges {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set edges {}
  set last ""
  set layer ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT
        || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set value [$decoder getJunctionValue]
      if {![info exists junction($value)]} {
        fail "[$net getName] branches from a point that its wire does not hold"
      }
      lassign $junction($value) - x y
      set last [node $layer $x $y]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      set here [node $layer $x $y]
      if {$last ne "" && $last ne $here} {
        lappend edges [list $last $here]
      }
      set last $here
      set junction([$decoder getJunctionId]) $here
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      if {$last eq ""} {
        fail "[$net getName] has a via with no point before it"
      }
      lassign $last - x y
      set layer [[$decoder getLayer] getName]
      set here [node $layer $x $y]
      lappend edges [list $last $here]
      set last $here
      set junction([$decoder getJunctionId]) $here
    }
  }

  # A wire that another one meets inside it is split there.
  set nodes [lsort -unique [concat {*}$edges]]
  set split {}
  foreach edge $edges {
    lassign $edge from to
    lassign $from layer x1 y1
    lassign $to to_layer x2 y2
    if {$layer ne $to_layer} {
      lappend split $edge
      continue
    }
    set inner {}
    foreach candidate $nodes {
      lassign $candidate on x y
      if {$on ne $layer || $candidate eq $from || $candidate eq $to} {
        continue
      }
      if {$x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2)} {
        lappend inner [list [expr {abs($y - $y1)}] $candidate]
      } elseif {$y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2)} {
        lappend inner [list [expr {abs($x - $x1)}] $candidate]
      }
    }
    set previous $from
    foreach entry [lsort -real -index 0 $inner] {
      lappend split [list $previous [lindex $entry 1]]
      set previous [lindex $entry 1]
    }
    lappend split [list $previous $to]
  }
  return $split
}

proc ::structure::length {edge} {
  lassign $edge from to
  lassign $from - x1 y1
  lassign $to - x2 y2
  expr {abs($x2 - $x1) + abs($y2 - $y1)}
}

# the wire node inside or nearest to a pin, and its distance
proc ::structure::pin_node {nodes iterm} {
  set box [$iterm getBBox]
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
  list $best $distance
}

# Routed length from the driver to one load along the wire, and the
# wire's whole length, in database units.
proc ::structure::wire_lengths {net load} {
  set edges [wire_edges $net]
  if {![llength $edges]} {
    fail "[$net getName] has no routed wire"
  }
  set nodes [lsort -unique [concat {*}$edges]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    fail "[$net getName] has no driver"
  }
  set total 0
  foreach node $nodes {
    set adjacent($node) {}
  }
  foreach edge $edges {
    set length [length $edge]
    set total [expr {$total + $length}]
    lassign $edge from to
    lappend adjacent($from) [list $to $length]
    lappend adjacent($to) [list $from $length]
  }
  set ends {}
  foreach end [list $driver $load] {
    lassign [pin_node $nodes $end] node distance
    if {$distance > 2 * $::units} {
      fail "[$net getName] reaches [pin_name $end] only within [microns $distance] um"
    }
    lappend ends $node
  }
  lassign $ends start goal

  # shortest path, the wire being small
  set reached [dict create $start 0]
  set open [dict create $start 0]
  while {[dict size $open]} {
    set here ""
    dict for {node distance} $open {
      if {$here eq "" || $distance < $nearest} {
        set here $node
        set nearest $distance
      }
    }
    dict unset open $here
    if {$here eq $goal} {
      break
    }
    foreach entry $adjacent($here) {
      lassign $entry next length
      set distance [expr {$nearest + $length}]
      if {![dict exists $reached $next] || $distance < [dict get $reached $next]} {
        dict set reached $next $distance
        dict set open $next $distance
      }
    }
  }
  if {![dict exists $reached $goal]} {
    fail "[$net getName] does not join its driver to [pin_name $load]"
  }
  list [dict get $reached $goal] $total
}

# Each tap's input wire starts at its column, at the pad that drives it
# or at the column buffer itself.
dict for {name tap} $taps {
  set inst [dict get $tap inst]
  set input [$inst findITerm A]
  set net [$input getNet]
  set driver [$net getFirstOutput]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set rule [$net getNonDefaultRule]
  lassign [::structure::wire_lengths $net $input] path total

  set driver_pin [get_pins [::structure::pin_name $driver]]
  set load_pin [get_pins [::structure::pin_name $input]]
  set values {}
  foreach pin [list $driver_pin $load_pin] {
    set late [::structure::late $pin]
    set slew [::structure::slew $pin]
    if {$late eq "" || $slew eq ""} {
      fail "the clock does not reach [get_full_name $pin] at $corner"
    }
    lappend values $late $slew
  }
  lassign $values driver_late driver_slew tap_late tap_slew

  lassign [$driver getAvgXY] - driver_x driver_y
  lassign [$input getAvgXY] - tap_x tap_y
  dict set taps $name driver [[[$driver getInst] getMaster] getName]
  dict set taps $name loads $loads
  dict set taps $name rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
  dict set taps $name from [list [::structure::microns $driver_x] [::structure::microns $driver_y]]
  dict set taps $name to [list [::structure::microns $tap_x] [::structure::microns $tap_y]]
  dict set taps $name path [::structure::microns $path]
  dict set taps $name total [::structure::microns $total]
  dict set taps $name delay [expr {$tap_late - $driver_late}]
  dict set taps $name driver_slew $driver_slew
  dict set taps $name slew $tap_slew
  dict set taps $name limit [::structure::slew_limit [[$inst getMaster] getName] A]
}

# ----------------------------------------------------------------------
# Insertion delay by tap and rib
# ----------------------------------------------------------------------

# A rib is a column with every tap that hangs from it. The SRAM taps
# drive macro clock pins, which are counted apart.
set ribs {}
dict for {name tap} $taps {
  lassign [::structure::sinks_below [[[dict get $tap inst] findITerm X] getNet]] pins gates
  set values {}
  foreach iterm $pins {
    set pin [get_pins [::structure::pin_name $iterm]]
    set pin_name [get_full_name $pin]
    if {[dict exists $clk_registers $pin_name]} {
      lappend values [dict get $clk_registers $pin_name]
    } elseif {[dict get $tap kind] eq "sram" && [[[$iterm getInst] getMaster] isBlock]} {
      set time [::structure::arrival $pin]
      if {$time eq ""} {
        fail "the clock does not reach the macro clock pin $pin_name at $corner"
      }
      lappend values $time
    }
  }
  if {![llength $values]} {
    fail "the tap $name reaches no register or macro at $corner"
  }
  dict set taps $name gates $gates
  dict set taps $name arrivals $values
  if {[dict get $tap kind] eq "tap"} {
    dict lappend ribs [dict get $tap column] {*}$values
  }
}

set assigned [tcl::mathop::+ {*}[lmap {column values} $ribs {llength $values}]]

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

# Port registers are the registers of clk that an input port reaches or
# that feed an output port, by the edge of the port. The resets and the
# static test controls reach every register and are left out.
set die [$block getDieArea]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    continue
  }
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name in [concat $clock_ports {rst_n trst_n scan_en test_mode}]} {
    continue
  }
  set port [get_ports $name]
  if {[$bterm getIoType] eq "INPUT"} {
    set ends [get_fanout -from $port -endpoints_only]
  } else {
    set ends [get_fanin -to $port -startpoints_only]
  }
  foreach pin $ends {
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      set pin_name [get_full_name $clock_pin]
      if {[dict exists $clk_registers $pin_name]} {
        dict set ports $edge $pin_name [dict get $clk_registers $pin_name]
      }
    }
  }
}
foreach edge {north south} {
  if {![dict exists $ports $edge]} {
    fail "no port register of clk was found at the $edge edge"
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open $::env(STRUCTURE_REPORT).partial w]
puts $report "Clock structure of rx_dfe at the $corner corner, mode $::env(SIGNOFF_MODE), clocks propagated"
puts $report "layout      $::env(STRUCTURE_DEF)"
puts $report "parasitics  $corner_spef (extraction, capacitance x$::env(STRUCTURE_CAP_SCALE))"
puts $report "Arrivals are rising-edge times at the clock pin, midway between early and late, in ns."
puts $report ""

puts $report "Registers"
puts $report ""
puts $report [format "%-6s %10s %9s %9s %9s %9s  %s" clock registers mean min max skew "worst clock-pin slew"]
foreach clock {clk tck} {
  lassign [::structure::statistics [dict values [set ${clock}_registers]]] count mean low high
  lassign [set ${clock}_pin_slew] slew pin
  puts $report [format "%-6s %10d %9.3f %9.3f %9.3f %9.3f  %.4f at %s" $clock $count $mean $low $high \
    [expr {$high - $low}] $slew $pin]
}
puts $report ""

puts $report "Insertion delay by rib, registers of clk under every tap of the column"
puts $report ""
puts $report [format "%-10s %-28s %10s %9s %9s %9s %9s %9s" rib taps registers mean min max spread "mean-all"]
foreach column [lsort -dictionary [dict keys $ribs]] {
  lassign [::structure::statistics [dict get $ribs $column]] count mean low high
  set names {}
  dict for {name tap} $taps {
    if {[dict get $tap column] eq $column && [dict get $tap kind] eq "tap"} {
      lappend names [dict get $tap region]
    }
  }
  puts $report [format "%-10s %-28s %10d %9.3f %9.3f %9.3f %9.3f %+9.3f" $column [join [lsort -dictionary $names] ,] \
    $count $mean $low $high [expr {$high - $low}] [expr {$mean - $clk_mean}]]
}
puts $report [format "%-10s %-28s %10d" all "" $assigned]
puts $report ""
puts $report "Registers of clk under no tap: [expr {$clk_count - $assigned}]"
puts $report ""

puts $report "Insertion delay by tap, registers of clk or, under an SRAM tap, macro clock pins"
puts $report ""
puts $report [format "%-22s %-10s %6s %8s %9s %9s %9s %9s" tap column gates sinks mean min max "mean-all"]
foreach name [lsort -dictionary [dict keys $taps]] {
  set tap [dict get $taps $name]
  lassign [::structure::statistics [dict get $tap arrivals]] count mean low high
  puts $report [format "%-22s %-10s %6d %8d %9.3f %9.3f %9.3f %+9.3f" [string range $name [string length clock_] end] \
    [dict get $tap column] [dict get $tap gates] $count $mean $low $high [expr {$mean - $clk_mean}]]
}
puts $report ""

puts $report "Tap wires: the net from the column, or its last pad, to the tap's input, lengths in um"
puts $report ""
puts $report [format "%-22s %-10s %4s %-14s %5s %-12s %-18s %-18s %8s %8s %8s %8s %8s" \
  tap column pads driver loads rule from to path total delay drv_slew end_slew]
foreach name [lsort -dictionary [dict keys $taps]] {
  set tap [dict get $taps $name]
  puts $report [format "%-22s %-10s %4d %-14s %5d %-12s %-18s %-18s %8.1f %8.1f %8.4f %8.4f %8.4f" \
    [string range $name [string length clock_] end] [dict get $tap column] [dict get $tap pads] [dict get $tap driver] \
    [dict get $tap loads] [dict get $tap rule] [format "(%.1f, %.1f)" {*}[dict get $tap from]] \
    [format "(%.1f, %.1f)" {*}[dict get $tap to]] [dict get $tap path] [dict get $tap total] [dict get $tap delay] \
    [dict get $tap driver_slew] [dict get $tap slew]]
}
puts $report ""

puts $report "Far end of each rib: the worst slew at the input of a tap that hangs from the column"
puts $report ""
puts $report [format "%-10s %5s %-20s %9s %9s %7s %-16s %-20s %9s" rib wires "worst tap" slew_ns limit_ns ratio \
  "limit from" "longest wire" length_um]
foreach column [lsort -dictionary [lsort -unique [lmap {name tap} $taps {dict get $tap column}]]] {
  set worst {-1 "" {}}
  set longest {-1 ""}
  set wires 0
  dict for {name tap} $taps {
    if {[dict get $tap column] ne $column} {
      continue
    }
    incr wires
    set short [string range $name [string length clock_] end]
    if {[dict get $tap slew] > [lindex $worst 0]} {
      set worst [list [dict get $tap slew] $short [dict get $tap limit]]
    }
    if {[dict get $tap path] > [lindex $longest 0]} {
      set longest [list [dict get $tap path] $short]
    }
  }
  lassign $worst slew short limit
  lassign $limit limit source
  puts $report [format "%-10s %5d %-20s %9.4f %9.4f %7.3f %-16s %-20s %9.1f" $column $wires $short $slew $limit \
    [expr {$slew / $limit}] $source [lindex $longest 1] [lindex $longest 0]]
}
set limits [lmap {clock value} $clock_slew_limits {format "%s %s ns" $clock $value}]
puts $report ""
puts $report "Clock-path slew limit of the constraints: [expr {[llength $limits] ? [join $limits {, }] : "none"}]"
puts $report ""

puts $report "Port registers of clk at the north and south edges"
puts $report ""
puts $report [format "%-6s %10s %9s %9s %9s %9s %9s  %s" edge registers mean min max spread offset "worst register"]
set worst_offset 0.0
foreach edge {north south} {
  set times [dict get $ports $edge]
  lassign [::structure::statistics [dict values $times]] count mean low high
  set offset 0.0
  set worst ""
  dict for {pin time} $times {
    if {abs($time - $clk_mean) >= $offset} {
      set offset [expr {abs($time - $clk_mean)}]
      set worst $pin
    }
  }
  set worst_offset [expr {max($worst_offset, $offset)}]
  puts $report [format "%-6s %10d %9.3f %9.3f %9.3f %9.3f %9.3f  %s" $edge $count $mean $low $high [expr {$high - $low}] \
    $offset $worst]
}
puts $report ""
puts $report "The offset is the largest distance of a port register from the mean of every register of clk."
close $report
file rename -force $::env(STRUCTURE_REPORT).partial $::env(STRUCTURE_REPORT)

puts [format "clock_structure: %s, %d ribs and %d taps measured, clk %.3f ns mean, skew %.3f ns, port offset %.3f ns" \
  $corner [dict size $ribs] [dict size $taps] $clk_mean [expr {$clk_max - $clk_min}] $worst_offset]
puts "clock_structure: written to $::env(STRUCTURE_REPORT)"
