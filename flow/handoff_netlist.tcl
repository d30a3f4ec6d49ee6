# ----------------------------------------------------------------------
# handoff_netlist.tcl: final netlist with its antenna diodes
# ----------------------------------------------------------------------

# The flow's netlist leaves out every cell without function, the antenna
# diodes too, whose load the chip's timing and LVS need. Only the fill
# and decap cells (LEF class CORE SPACER) are dropped here.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

set spacers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacers [$master getName]
    }
  }
}
if {![llength $spacers]} {
  error "handoff_netlist: the LEF views hold no fill cell"
}

write_verilog -remove_cells $spacers $::env(HANDOFF_NETLIST)
