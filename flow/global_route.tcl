# ----------------------------------------------------------------------
# global_route.tcl: final global route and its slack
# ----------------------------------------------------------------------

# The incremental routes after each repair can leave edges over
# capacity. The whole design is routed once more, and the detailed route
# starts from this route only if its congestion report, written only
# where edges overflow, stays empty.
global_route -congestion_iterations 100 \
  -congestion_report_file [file join $::env(REPORTS_DIR) congestion_final.rpt]

# slack on the final global routes
estimate_parasitics -global_routing

set report [open $::env(ROUTE_REPORT) w]
puts $report [format "%-8s %12s %12s %12s" corner setup_wns tns hold_wns]
foreach corner {slow fast} {
  puts $report [format "%-8s %12.3f %12.3f %12.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full -digits 3 >> $::env(ROUTE_REPORT)
report_checks -path_delay min -corner fast -group_path_count 5 -format full -digits 3 >> $::env(ROUTE_REPORT)
