# ----------------------------------------------------------------------
# check_supply.tcl: every supply pin on a connected grid
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# supply pins on a net
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "check_supply: [llength $unconnected] supply pins on no net, such as [lrange $unconnected 0 4]"
}

# each net in one piece
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# ----------------------------------------------------------------------
# Macro supply bars
# ----------------------------------------------------------------------

# Every Metal4 bar of every macro's supply pins must carry a via of the
# grid. The bars are taken from the LEF and turned as the macro is, and
# the vias are sorted into bands of 5 um by height.
set band 5000
set vias {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend vias [expr {$y / $band}] [list $net [expr {([$box xMin] + [$box xMax]) / 2}] $y]
      }
    }
  }
}

set bare {}
set bars 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orientation [$inst getOrient]
  if {$orientation ni {R90 R270}} {
    error "check_supply: [$inst getName] is placed $orientation, not turned by R90 or R270"
  }

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach rect [$mpin getGeometry] {
        if {[$rect getTechLayer] eq "NULL" || [[$rect getTechLayer] getName] ne "Metal4"} {
          continue
        }
        if {$orientation eq "R90"} {
          set x1 [expr {$left + $height - [$rect yMax]}]
          set x2 [expr {$left + $height - [$rect yMin]}]
          set y1 [expr {$bottom + [$rect xMin]}]
          set y2 [expr {$bottom + [$rect xMax]}]
        } else {
          set x1 [expr {$left + [$rect yMin]}]
          set x2 [expr {$left + [$rect yMax]}]
          set y1 [expr {$bottom + $width - [$rect xMax]}]
          set y2 [expr {$bottom + $width - [$rect xMin]}]
        }
        incr bars
        set reached 0
        for {set key [expr {$y1 / $band}]} {$key <= $y2 / $band && !$reached} {incr key} {
          if {![dict exists $vias $key]} {
            continue
          }
          foreach via [dict get $vias $key] {
            lassign $via via_net x y
            if {$via_net eq [$net getName] && $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
              set reached 1
              break
            }
          }
        }
        if {!$reached} {
          lappend bare "[$inst getName]/[[$iterm getMTerm] getName] at ([ord::dbu_to_microns $x1], [ord::dbu_to_microns $y1])"
        }
      }
    }
  }
}
if {[llength $bare]} {
  error "check_supply: [llength $bare] of $bars macro supply bars carry no via, such as [lrange $bare 0 2]"
}
puts "Supply: every supply pin is on VDD or VSS, both nets are whole, and all $bars macro supply bars carry vias"
