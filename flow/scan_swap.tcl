# ----------------------------------------------------------------------
# scan_swap.tcl: replaces every flop by its scan twin
# ----------------------------------------------------------------------

# The twins have two more pins, so each flop is rebuilt under its own
# name with its nets, and its scan enable joins scan_en now. The scan
# data pins are joined by the stitch after global placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the design has no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(dfrbpq?_[0-9]+)$} [[$inst getMaster] getName] -> flop]} {
    continue
  }
  set twin [[ord::get_db] findMaster sg13g2_s$flop]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for [[$inst getMaster] getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}

# every flop left is an error
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    error "scan_swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

puts "Scan swap: $swapped flops"
