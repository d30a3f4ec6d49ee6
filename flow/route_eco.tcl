# ----------------------------------------------------------------------
# route_eco.tcl: metal patches after the detailed route
# ----------------------------------------------------------------------

# Outside the build. This is the patch of the layout of commit 0b94a37
# (release 1.0), which ran it as POST_DETAIL_ROUTE_TCL in flow/route.mk.
# The router joins two pins of one net on a turned SRAM with a patch
# 10 nm off its stub, which leaves a same-net notch of 0.17 um that the
# kit's M2.b rule (0.21 um) fails. A patch over the stub, the router's
# patch and the notch closes it. Each patch must touch a pin of its net,
# so a changed layout stops here rather than drawing metal elsewhere.
set patches {
  macro_pin_net11563 Metal2 2604.38 1394.42 2604.65 1394.67
}

set block [ord::get_db_block]
foreach {net_name layer_name x1 y1 x2 y2} $patches {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "route_eco: the layout has no net $net_name"
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set box [list [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]

  set touched 0
  foreach iterm [$net getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $layer} {
          continue
        }
        set pin [$geometry getBox]
        [[$iterm getInst] getTransform] apply $pin
        lassign $box left bottom right top
        if {[$pin xMin] <= $right && [$pin xMax] >= $left && [$pin yMin] <= $top && [$pin yMax] >= $bottom} {
          incr touched
        }
      }
    }
  }
  if {!$touched} {
    error "route_eco: the patch on $net_name touches no $layer_name pin of the net"
  }

  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer {*}$box NONE
  puts "route_eco: $layer_name patch ($x1, $y1) to ($x2, $y2) um on $net_name, touching $touched pin shapes"
}
