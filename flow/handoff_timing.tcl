# ----------------------------------------------------------------------
# handoff_timing.tcl: port slacks of the hand-off netlist in one mode
# ----------------------------------------------------------------------

# The hand-off netlist, parasitics and constraints, read as the chip
# team would read them
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design rx_dfe
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

# as sign-off times the block
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set out [open $::env(CHECK_OUT) w]

# ----------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------

report_checks -path_delay min_max -format end -group_path_count 1 -digits 4
puts $out "worst\tsetup\t[format %.4f [worst_slack -max]]"
puts $out "worst\thold\t[format %.4f [worst_slack -min]]"

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_ports.tcl]
write_port_slacks $out

# ----------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------

# clock arrival at each budget's reference pin, late and early
set sdc [open $::env(CHECK_SDC)]
set text [read $sdc]
close $sdc
set references {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin
}
dict for {clock pin} $references {
  puts $out "reference\t$clock\t$pin\t[join [clock_arrival $clock $pin] \t]"
}

# Sign-off chose its reference pins at each corner on its own. Their
# arrivals here turn its port slacks into this reference's.
if {[info exists ::env(CHECK_SIGNOFF_FACTS)]} {
  set facts [open $::env(CHECK_SIGNOFF_FACTS)]
  set found 0
  foreach line [split [read $facts] "\n"] {
    if {[regexp {^nearest\t([^,]+),(.+)$} $line match clock pin]} {
      puts $out "signoff_reference\t$clock\t$pin\t[join [clock_arrival $clock $pin] \t]"
      incr found
    }
  }
  close $facts
  if {!$found} {
    error "handoff_timing.tcl: no reference pin in $::env(CHECK_SIGNOFF_FACTS)"
  }
}

close $out
