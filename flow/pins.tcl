# ----------------------------------------------------------------------
# pins.tcl: pins from the pin order file
# ----------------------------------------------------------------------

set pin_file [file join [file dirname [info script]] pins rx_dfe.pins]
set layers {north Metal4 south Metal4 west Metal3 east Metal3}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# ----------------------------------------------------------------------
# Span ends at the macro rows
# ----------------------------------------------------------------------

set anchors {}
foreach {row pattern} {banks RM_IHPSG13_1P_512x64_* delays RM_IHPSG13_2P_*} {
  set west {}
  set east {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend west [ord::dbu_to_microns [$box xMin]]
      lappend east [ord::dbu_to_microns [$box xMax]]
    }
  }
  if {![llength $west]} {
    error "pins: no $pattern macros to place the pins by"
  }
  dict set anchors $row.west [tcl::mathfunc::min {*}$west]
  dict set anchors $row.east [tcl::mathfunc::max {*}$east]
}

# a span end along its edge, in um
proc span_end {word edge anchors left bottom right top} {
  if {[dict exists $anchors $word]} {
    return [dict get $anchors $word]
  }
  if {![string is double -strict $word] || $word < 0 || $word > 1} {
    error "pins: bad span end $word"
  }
  if {$edge in {north south}} {
    return [expr {$left + $word * ($right - $left)}]
  }
  return [expr {$bottom + $word * ($top - $bottom)}]
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set placed {}
set file [open $pin_file]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  lassign $words edge from to
  if {![dict exists $layers $edge] || [llength $words] < 4} {
    error "pins: cannot read '$line'"
  }

  # ports in order, buses from bit 0
  set ports {}
  foreach pattern [lrange $words 3 end] {
    set names [lmap port [get_ports $pattern] {get_full_name $port}]
    if {![llength $names]} {
      error "pins: $pattern matches no port"
    }
    set bits {}
    foreach name $names {
      set bit 0
      regexp {\[([0-9]+)\]$} $name -> bit
      lappend bits [list $bit $name]
    }
    foreach entry [lsort -integer -index 0 $bits] {
      lappend ports [lindex $entry 1]
    }
  }

  set start [span_end $from $edge $anchors $die_left $die_bottom $die_right $die_top]
  set end [span_end $to $edge $anchors $die_left $die_bottom $die_right $die_top]
  set pitch [expr {($end - $start) / [llength $ports]}]
  set layer [dict get $layers $edge]
  set index 0
  foreach port $ports {
    if {[dict exists $placed $port]} {
      error "pins: $port is listed twice"
    }
    set along [expr {$start + ($index + 0.5) * $pitch}]
    switch $edge {
      north {set location [list $along $die_top]}
      south {set location [list $along $die_bottom]}
      west  {set location [list $die_left $along]}
      east  {set location [list $die_right $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    dict set placed $port $edge
    incr index
  }
}
close $file

# every port has its place
foreach port [get_ports *] {
  if {![dict exists $placed [get_full_name $port]]} {
    error "pins: [get_full_name $port] is not in $pin_file"
  }
}
puts "Pins: [dict size $placed] placed from $pin_file"
