# ----------------------------------------------------------------------
# route_eco.tcl: metal patches after the detailed route
# ----------------------------------------------------------------------

# The router joins the A and B BIST data pins of one net on the turned
# stage 3 delay line with a patch 10 nm off their stubs, which leaves a
# same-net notch of 0.17 or 0.18 um that the kit's M2.b rule (0.21 um)
# fails. A patch over the gap between the two pins closes it. Each patch
# must touch a pin of its net, so a changed layout stops here rather than
# drawing metal elsewhere.
set patches {
  net5216 Metal2 2604.38 1394.42 2604.65 1394.67
  net5295 Metal2 2604.38 926.24 2604.65 926.49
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
