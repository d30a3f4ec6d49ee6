# ----------------------------------------------------------------------
# handoff_model_check.tcl: abstract and timing model under a wrapper
# ----------------------------------------------------------------------

# The kit's views and the block's hand-off views, as a chip reads them
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
# a pair of models, one for setup and one for hold
foreach {flag name} {-max CHECK_LIBS_MAX -min CHECK_LIBS_MIN} {
  if {[info exists ::env($name)]} {
    foreach lib $::env($name) {
      read_liberty $flag $lib
    }
  }
}
read_verilog $::env(CHECK_WRAPPER)
link_design rx_dfe_wrapper

set out [open $::env(CHECK_OUT) w]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set master [[ord::get_db] findMaster rx_dfe]
if {$master eq "NULL"} {
  error "handoff_model_check.tcl: the LEF holds no rx_dfe"
}
puts $out "master\t[$master getType]\t[ord::dbu_to_microns [$master getWidth]]\t[ord::dbu_to_microns [$master getHeight]]"
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  puts $out "lef_pin\t[$mterm getName]\t[string tolower [$mterm getIoType]]\t[join [lsort -unique $layers] ,]"
}

# one cell, or one in each model of a pair
set models [expr {[info exists ::env(CHECK_LIBS_MAX)] ? 2 : 1}]
set cells [get_lib_cells */rx_dfe]
if {[llength $cells] != $models} {
  error "handoff_model_check.tcl: [llength $cells] Liberty cells named rx_dfe, not $models"
}
foreach cell $cells {
  foreach pin [get_lib_pins -of_objects $cell] {
    puts $out "lib_pin\t[get_property $pin name]\t[get_property $pin direction]"
  }
}

set instance [get_cells u_block]
puts $out "instance\t[get_full_name $instance]\t[get_property $instance ref_name]"

# ----------------------------------------------------------------------
# Port slacks through the model
# ----------------------------------------------------------------------

read_sdc $::env(CHECK_SDC)
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

source [file join [file dirname [info script]] handoff_ports.tcl]
write_port_slacks $out

close $out
