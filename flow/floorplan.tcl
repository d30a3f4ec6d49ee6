# ----------------------------------------------------------------------
# floorplan.tcl: the outline fixed at RTL freeze
# ----------------------------------------------------------------------

# The core was sized at RTL freeze from the netlist's area at 53%
# utilization and a 2:1 aspect. The chip places the block by its outline
# and taps, so a later netlist keeps them.
set core_width  3112.80
set core_height 1557.36

# room for the pins between die and core; the grid needs no ring
set edge_margin  10.0

set block [ord::get_db_block]
set site NULL
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$library findSite $::env(PLACE_SITE)]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# ----------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------

# Each flop is counted at its scan twin's size, because the scan swap
# follows the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    continue
  }
  if {[regexp {^sg13g2_(dfrbpq?_[0-9]+)$} [$master getName] -> flop]} {
    set master [[ord::get_db] findMaster sg13g2_s$flop]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------

set margin_x [expr {ceil($edge_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($edge_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
