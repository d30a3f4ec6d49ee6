# ----------------------------------------------------------------------
# handoff.tcl: timing model and constraints of one corner and mode
# ----------------------------------------------------------------------

set corner   $::env(HANDOFF_CORNER)
set mode     $::env(SIGNOFF_MODE)
set out_dir  $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set name     $::env(HANDOFF_NAME)

# Layout, this corner's libraries and parasitics
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The timing model is written without the input drivers, because
# a driving cell would be counted into every arc from an input.
set source_sdc [open $::env(HANDOFF_SDC)]
set kept {}
set drivers {}
foreach line [split [read $source_sdc] "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    lappend drivers $line
  } else {
    lappend kept $line
  }
}
close $source_sdc
if {![llength $drivers]} {
  error "handoff.tcl: no set_driving_cell line in $::env(HANDOFF_SDC)"
}
set model_sdc $work_dir/$name.model.sdc
set model_file [open $model_sdc w]
puts -nonewline $model_file [join $kept "\n"]
close $model_file

# port budgets against the built tree
set ::clock_tree_built 1
source $model_sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

# The shift model frees scan_en and test_mode, which shift holds at 1,
# so that their arcs to clk and tck reach the model. Held by case
# analysis, they would have none.
set held_ports {}
if {$::env(HANDOFF_FREE) ne ""} {
  set held_ports [get_ports $::env(HANDOFF_FREE)]
  unset_case_analysis $held_ports
}

# The timer leaves the derates out of the model, so the model is raised
# to the netlist's port slacks in a later step.
if {$::env(HANDOFF_MODEL) ne ""} {
  write_timing_model -library_name rx_dfe_${mode}_$corner -cell_name rx_dfe $::env(HANDOFF_MODEL)
}

if {[llength $held_ports]} {
  set_case_analysis 1 $held_ports
}

# ----------------------------------------------------------------------
# Constraints as read
# ----------------------------------------------------------------------

# With the input drivers back, the slacks compare with sign-off's.
foreach line $drivers {
  uplevel #0 $line
}
report_checks -path_delay min_max -format end -group_path_count 1 -digits 4
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# The written constraints stand alone: every budget is a number, and
# the reference pins are this corner's choice.
if {$::env(HANDOFF_WRITE_SDC)} {
  set written $work_dir/$name.written.sdc
  write_sdc -no_timestamp -digits 4 $written
  set rule "# [string repeat - 70]"
  set sdc [open $out_dir/rx_dfe_$mode.sdc w]
  puts $sdc $rule
  puts $sdc "# rx_dfe_$mode.sdc: $mode mode constraints of rx_dfe"
  puts $sdc $rule
  puts $sdc ""
  puts $sdc "# Port budgets count from the clock arrival at each -reference_pin,"
  puts $sdc "# the register nearest the mean arrival at $corner."
  set body [open $written]
  fcopy $body $sdc
  close $body
  close $sdc
}
