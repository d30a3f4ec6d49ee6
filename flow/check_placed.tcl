# ----------------------------------------------------------------------
# check_placed.tcl: constraints and macros of the placed layout
# ----------------------------------------------------------------------

# Reads the placed DEF in the mode that SIGNOFF_MODE names, the layout
# mode if unset. Every query of the constraints must find its objects,
# no register may lack a clock and no loop may stand. The endpoints that
# this mode leaves untimed go to a file, because another mode may time
# them. Every macro must be legal.

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_def $::env(CHECK_DEF)

set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set faults {}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# each pattern of a query on its own
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    if {![string match -* [lindex $args 0]]} {
      foreach pattern [concat {*}$args] {
        if {![llength [::unchecked_COMMAND $pattern]]} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    ::unchecked_COMMAND {*}$args
  }]
}

set ::unmatched {}
read_sdc $::env(SDC_FILE)
foreach query $::unmatched {
  lappend faults "$query matches nothing"
}

with_output_to_variable result {
  check_setup -verbose -no_clock -loops
}
if {[string trim $result] ne ""} {
  lappend faults [string trim $result]
}

with_output_to_variable result {
  check_setup -verbose -unconstrained_endpoints
}
set untimed [open $::env(CHECK_UNTIMED) w]
foreach line [split $result "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    puts $untimed $endpoint
  }
}
close $untimed

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set manufacturing_grid [$grid getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $manufacturing_grid || $y % $manufacturing_grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
    lappend faults "macro $name is not turned 90 degrees ([$inst getOrient])"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 13} {
  lappend faults "[llength $macros] macros, not 13"
}

# ----------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------

# Cells added after the power grid must be on its nets too.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  lappend faults "[llength $unconnected] supply pins on no net, such as [lrange $unconnected 0 2]"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {[llength $faults]} {
  foreach fault $faults {
    puts "FAULT in mode $mode: $fault"
  }
  error "check_placed: [llength $faults] faults"
}
puts "check_placed: in mode $mode every constraint matches, every register has a clock, no loop stands, the 13 macros are legal and every supply pin is on a net"
