# ----------------------------------------------------------------------
# pdn.tcl: block power grid, Metal1 to TopMetal1
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# TopMetal1 straps run north to south over the whole core, VSS first and
# VDD half a pitch later. Metal1 rails reach them through stacked vias.
# grid_combs.tcl joins them to the bars and moves the pins to the taps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(GRID_STRAP_WIDTH) \
  -pitch $::env(GRID_STRAP_PITCH) -offset $::env(GRID_STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps run east to west between the rails, mid-row, so that
# they leave the rails' via stacks free.
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 75.6 -offset 5.67
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The turned macros' Metal4 bars reach the TopMetal1 straps that cross
# them. The macro grid names Metal5 as a layer of its own, so the core
# grid's Metal5 straps stop at every macro and leave Metal5 to signals
# there. Its one stripe lies in the 4 um at the macro's end that hold
# no supply bar, joins nothing and is dropped.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width 1.6 -pitch 100.0 -offset 2.0 -nets VSS -number_of_straps 1
add_pdn_connect -grid macros -layers {Metal4 TopMetal1}
