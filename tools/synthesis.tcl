# ----------------------------------------------------------------------
# synthesis.tcl: gatesyn synthesis of rx_dfe at the slow corner
# ----------------------------------------------------------------------

set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The first Liberty sets the units, so the macros come last.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}

# Scan flops are placed by the scan swap after the floorplan, and the
# platform's barred cells stay barred here too.
set_dont_use [concat $::env(SYNTH_DONT_USE) {sg13g2_sdf*}]

read_lef -tech $::env(SYNTH_TECH_LEF)
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# Registers keep their names and polarity, so that the equivalence
# check and the signoff rtl check pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Optimised across module borders as if flat, with every cell grouped
# into its module, so that flat names carry the path of their unit.
set_keep_hierarchy -all -across

set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_FILES)
link_design

# The constraints source signoff's sdc.tcl from its own folder.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
write_netlist -flat -paths $out_dir/$::env(SYNTH_TOP).v

# ----------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------

# Instance names keep their path, so the first level names the unit.
# Macros are counted apart from the cells.
set units [dict create]
foreach cell [get_cells *] {
  set unit top
  regexp {^\\?([^./]+)[./]} [get_full_name $cell] -> unit
  if {![dict exists $units $unit]} {
    dict set units $unit {cells 0 area 0.0 macros 0}
  }
  set library_cell [get_lib_cells -of_objects $cell]
  if {[string match RM_IHPSG13_* [get_name $library_cell]]} {
    dict set units $unit macros [expr {[dict get $units $unit macros] + 1}]
    continue
  }
  dict set units $unit cells [expr {[dict get $units $unit cells] + 1}]
  dict set units $unit area [expr {[dict get $units $unit area] + [get_property $library_cell area]}]
}

set report [open $out_dir/cells_by_unit.rpt w]
puts $report [format "%-16s %8s %14s %7s" unit cells cell_area_um2 macros]
set total {cells 0 area 0.0 macros 0}
foreach unit [lsort [dict keys $units]] {
  set counts [dict get $units $unit]
  puts $report [format "%-16s %8d %14.1f %7d" $unit [dict get $counts cells] [dict get $counts area] [dict get $counts macros]]
  foreach key {cells area macros} {
    dict set total $key [expr {[dict get $total $key] + [dict get $counts $key]}]
  }
}
puts $report [format "%-16s %8d %14.1f %7d" total [dict get $total cells] [dict get $total area] [dict get $total macros]]
close $report
