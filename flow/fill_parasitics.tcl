# ----------------------------------------------------------------------
# fill_parasitics.tcl: nominal parasitics with the fill extracted
# ----------------------------------------------------------------------
#
# The fill lies in the GDS only. This session reads the final layout,
# adds each fill rectangle of Metal1 to TopMetal1 (from fill_margin.py
# rects) as a special wire of VSS, and extracts the signal nets with the
# kit's rules. The fill is floating on silicon; taken as grounded here,
# every net sees at least the capacitance that the floating fill gives
# it, so the figures bound the fill's delay from above. The database is
# not written back: the signed-off layout stays as it is.

foreach lef $::env(FILL_LEFS) {
  read_lef $lef
}
read_def $::env(FILL_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set net   [$block findNet VSS]
if {$net eq "NULL"} {
  error "fill_parasitics.tcl: the layout has no VSS net"
}
set wire [odb::dbSWire_create $net ROUTED]

set rects [open $::env(FILL_RECTS)]
set count 0
set per_layer [dict create]
while {[gets $rects line] >= 0} {
  if {[llength $line] != 5} {
    error "fill_parasitics.tcl: unparsed line '$line' in $::env(FILL_RECTS)"
  }
  lassign $line name x1 y1 x2 y2
  if {![info exists layer($name)]} {
    set layer($name) [$tech findLayer $name]
    if {$layer($name) eq "NULL"} {
      error "fill_parasitics.tcl: no layer $name in the technology"
    }
  }
  odb::dbSBox_create $wire $layer($name) $x1 $y1 $x2 $y2 FILLWIRE
  dict incr per_layer $name
  incr count
}
close $rects
if {$count == 0} {
  error "fill_parasitics.tcl: $::env(FILL_RECTS) holds no fill"
}
dict for {name n} $per_layer {
  puts "fill_parasitics: $n rectangles on $name"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $::env(FILL_SPEF)
