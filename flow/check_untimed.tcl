# ----------------------------------------------------------------------
# check_untimed.tcl: endpoints that no mode times
# ----------------------------------------------------------------------

set untimed {}
set first 1
foreach file $argv {
  set handle [open $file]
  set endpoints [lsort -unique [split [string trim [read $handle]] "\n"]]
  close $handle
  if {$first} {
    set untimed $endpoints
    set first 0
  } else {
    set untimed [lmap endpoint $untimed {expr {$endpoint in $endpoints ? $endpoint : [continue]}}]
  }
}
if {$first} {
  error "check_untimed: no mode's endpoints to read"
}

set untimed [lsearch -all -inline -not $untimed {}]
if {[llength $untimed]} {
  puts "Endpoints that no mode times:"
  foreach endpoint [lrange $untimed 0 19] {
    puts "  $endpoint"
  }
  exit 1
}
puts "check_untimed: every endpoint is timed in some mode"
