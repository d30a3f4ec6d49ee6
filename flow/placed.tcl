# ----------------------------------------------------------------------
# placed.tcl: placed timing, DEF and netlist for the checks
# ----------------------------------------------------------------------

set output_dir $::env(PLACED_DIR)
set report_dir $::env(PLACED_REPORT_DIR)
file mkdir $output_dir $report_dir

# slow corner timing after repair_design
set report [file join $report_dir placed_timing.rpt]
report_checks -path_delay max -corner slow -group_path_count 10 -format full -digits 3 > $report
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set file [open $report a]
puts $file [format "\nslow corner: worst slack %.3f ns, wns %.3f ns, tns %.3f ns" $wns [expr {min($wns, 0.0)}] $tns]
close $file
report_design_area

write_def [file join $output_dir rx_dfe.def]
write_verilog [file join $output_dir rx_dfe.v]
