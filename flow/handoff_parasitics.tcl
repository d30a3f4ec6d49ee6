# ----------------------------------------------------------------------
# handoff_parasitics.tcl: parasitics of one corner for the chip
# ----------------------------------------------------------------------

set corner   $::env(HANDOFF_CORNER)
set out_dir  $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)

# Layout and this corner's libraries
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)

# Extraction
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
  file delete $out_dir/rx_dfe_$corner.spef
  error "handoff_parasitics.tcl: no *C_UNIT 1 PF line in the extracted SPEF"
}
