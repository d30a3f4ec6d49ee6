# ----------------------------------------------------------------------
# signoff_clock_slew.tcl: clock tree slew at one corner and mode
# ----------------------------------------------------------------------

proc fail {message} {
  puts "signoff_clock_slew: FAIL, $message"
  exit 1
}

foreach lef $::env(SLEW_LEFS) {
  read_lef $lef
}
foreach library $::env(SLEW_LIBS) {
  read_liberty $library
}
read_def $::env(SLEW_DEF)

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# One extraction serves every corner. The corner's copy scales its
# capacitance, as the sign-off run scales the kit's rules.
set nominal $::env(SLEW_SPEF)
if {![file exists $nominal]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(SLEW_RULES)
  write_spef $nominal.partial
  file rename -force $nominal.partial $nominal
}
set corner_spef [file rootname $nominal]_$::env(SLEW_CORNER).spef
set input [open $nominal]
set output [open $corner_spef w]
set scaled 0
while {[gets $input line] >= 0} {
  if {[regexp {^\*C_UNIT\s+([0-9.]+)\s+(\S+)} $line -> value unit]} {
    puts $output "*C_UNIT [expr {$value * $::env(SLEW_CAP_SCALE)}] $unit"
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
set clock_limits {}
rename ::set_max_transition ::constraint_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -regexp $args {^[0-9.]+$}]
    foreach object [lindex $args end] {
      if {[catch {get_name $object} name]} {
        set name [lmap clock [get_clocks -quiet $object] { get_name $clock }]
      }
      foreach clock $name {
        lappend ::clock_limits $clock [lindex $values 0]
      }
    }
  }
  ::constraint_set_max_transition {*}$args
}

# The constraints take port budgets from the built tree's mean arrival.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(SLEW_MODE)
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Liberty limits
# ----------------------------------------------------------------------

# max_transition of each cell's pin, else its library's default
foreach library $::env(SLEW_LIBS) {
  set stream [open $library]
  set default ""
  set cell ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*default_max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
      set default $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
      set library_default($cell) $default
    } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value] && $cell ne "" && $pin ne ""} {
      set pin_limit($cell/$pin) $value
    }
  }
  close $stream
}

proc liberty_limit {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  regsub {\[[0-9]+\]$} $name {} bus
  foreach key [list $cell/$name $cell/$bus] {
    if {[info exists ::pin_limit($key)]} {
      return [list $::pin_limit($key) "Liberty $cell/$name"]
    }
  }
  if {[info exists ::library_default($cell)] && $::library_default($cell) ne ""} {
    return [list $::library_default($cell) "Liberty default of $cell"]
  }
  return {}
}

# ----------------------------------------------------------------------
# Clock tree pins
# ----------------------------------------------------------------------

set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)
set report [open $::env(SLEW_REPORT) w]
puts $report "corner,mode,pin,cell,slew_ns,limit_ns,limit_from,ratio"
set faults {}
set counted 0
set worst {0 ""}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    lappend faults "no slew at [get_full_name $pin]"
    continue
  }

  # the constraints' clock-path limit, else Liberty's
  set limit {}
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[dict exists $clock_limits $name]} {
      set value [dict get $clock_limits $name]
      if {![llength $limit] || $value < [lindex $limit 0]} {
        set limit [list $value "constraints, clock $name"]
      }
    }
  }
  if {![llength $limit]} {
    set limit [liberty_limit $pin]
  }
  if {![llength $limit]} {
    lappend faults "no slew limit applies at [get_full_name $pin]"
    continue
  }
  lassign $limit value source
  set ratio [expr {$slew / $value}]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  puts $report [join [list $corner $mode [get_full_name $pin] $cell $slew $value "\"$source\"" [format %.4f $ratio]] ,]
  incr counted
  if {$ratio > [lindex $worst 0]} {
    set worst [list $ratio [format "%s (%s) %.4f ns against %g ns from %s" [get_full_name $pin] $cell $slew $value $source]]
  }
  if {$ratio > 1.0} {
    lappend faults [format "%s (%s) has %.4f ns, over %g ns from %s" [get_full_name $pin] $cell $slew $value $source]
  }
}
close $report

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$counted == 0} {
  lappend faults "no pin of a clock tree was found"
}
set sources [lsort -unique [lmap {clock value} $clock_limits { format "%s %g ns" $clock $value }]]
puts [format "%s %s: %d clock tree pins, limits from %s; worst %.3f of its limit at %s" $corner $mode $counted \
        [expr {[llength $sources] ? "the constraints ([join $sources {, }])" : "Liberty"}] [lindex $worst 0] [lindex $worst 1]]
foreach fault [lrange $faults 0 19] {
  puts "FAULT: $fault"
}
if {[llength $faults] > 20} {
  puts "FAULT: and [expr {[llength $faults] - 20}] more"
}
if {[llength $faults]} {
  puts "signoff_clock_slew: FAIL, [llength $faults] faults at $corner $mode"
  exit 1
}
puts "signoff_clock_slew: PASS at $corner $mode"
