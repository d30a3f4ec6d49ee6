# ----------------------------------------------------------------------
# handoff.tcl: abstract, timing and parasitic views of one corner
# ----------------------------------------------------------------------

set corner   $::env(HANDOFF_CORNER)
set out_dir  $::env(HANDOFF_DIR)
set extra    $::env(HANDOFF_EXTRA)
set work_dir $::env(HANDOFF_WORK)

# Layout and this corner's libraries
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)

# Abstract
if {"lef" in $extra} {
  write_abstract_lef -bloat_occupied_layers $out_dir/rx_dfe.lef
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
set raw_spef $work_dir/$corner.raw.spef
write_spef $raw_spef

# The kit's rules are nominal. The slow and fast corners scale every
# capacitance through the capacitance unit, as sign-off does.
set raw [open $raw_spef]
set spef [open $out_dir/rx_dfe_$corner.spef w]
set scaled 0
while {[gets $raw line] >= 0} {
  if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
    puts $spef "*C_UNIT $::env(HANDOFF_SCALE) PF"
    set scaled 1
    break
  }
  puts $spef $line
}
fcopy $raw $spef
close $raw
close $spef
file delete $raw_spef
if {!$scaled} {
  error "handoff.tcl: no *C_UNIT 1 PF line in the extracted SPEF"
}

read_spef $out_dir/rx_dfe_$corner.spef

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
set model_sdc $work_dir/$corner.model.sdc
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

write_timing_model -library_name rx_dfe_$corner -cell_name rx_dfe $out_dir/rx_dfe_$corner.lib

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

if {"sdc" in $extra} {
  write_sdc -no_timestamp $out_dir/rx_dfe.sdc
}
