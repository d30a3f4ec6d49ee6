# ----------------------------------------------------------------------
# grid_combs.tcl: TopMetal1 supply bars, strap joins and taps
# ----------------------------------------------------------------------

# The grid generator draws every TopMetal1 strap across the core. This
# step joins each strap to its own net's bar in the die margin, VDD at
# the south edge and VSS at the north edge, so the top layer carries
# the current sideways from the five taps of each net. The joins and
# bars are TopMetal1 only, so no via stack is added.

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]

set bar_width   [ord::microns_to_dbu $::env(GRID_BAR_WIDTH)]
set bar_space   [ord::microns_to_dbu $::env(GRID_BAR_SPACE)]
set tap_width   [ord::microns_to_dbu $::env(GRID_TAP_WIDTH)]
set tap_offset  [ord::microns_to_dbu $::env(GRID_TAP_OFFSET)]
set taps        5

set core [$block getCoreArea]
set die [$block getDieArea]

# ----------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------

# TopMetal1 wires of a net, grouped by their x extent
proc strap_spans {net layer} {
  set spans [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      set key [list [$box xMin] [$box xMax]]
      if {[dict exists $spans $key]} {
        lassign [dict get $spans $key] low high
        dict set spans $key [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
      } else {
        dict set spans $key [list [$box yMin] [$box yMax]]
      }
    }
  }
  return $spans
}

# The bars must keep the TopMetal1 spacing from the other net's strap
# ends, which the grid generator draws slightly beyond the core.
set vdd_spans [strap_spans [$block findNet VDD] $layer]
set vss_spans [strap_spans [$block findNet VSS] $layer]
set vss_low [$core yMin]
dict for {key span} $vss_spans {
  set vss_low [expr {min($vss_low, [lindex $span 0])}]
}
set vdd_high [$core yMax]
dict for {key span} $vdd_spans {
  set vdd_high [expr {max($vdd_high, [lindex $span 1])}]
}

set vdd_bar_top [expr {$vss_low - $bar_space}]
set vdd_bar_bottom [expr {$vdd_bar_top - $bar_width}]
set vss_bar_bottom [expr {$vdd_high + $bar_space}]
set vss_bar_top [expr {$vss_bar_bottom + $bar_width}]
if {$vdd_bar_bottom < [$die yMin] || $vss_bar_top > [$die yMax]} {
  error "grid_combs: the bars do not fit in the die margins"
}

# ----------------------------------------------------------------------
# Bars and joins
# ----------------------------------------------------------------------

foreach {net_name spans bar_bottom bar_top} [list VDD $vdd_spans $vdd_bar_bottom $vdd_bar_top \
                                                 VSS $vss_spans $vss_bar_bottom $vss_bar_top] {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer [$core xMin] $bar_bottom [$core xMax] $bar_top STRIPE

  set joins 0
  dict for {key span} $spans {
    lassign $key x1 x2
    lassign $span low high
    if {$net_name eq "VDD"} {
      odb::dbSBox_create $swire $layer $x1 $bar_bottom $x2 $low STRIPE
    } else {
      odb::dbSBox_create $swire $layer $x1 $high $x2 $bar_top STRIPE
    }
    incr joins
  }
  puts [format "Grid combs: %s bar %.2f to %.2f um, %d straps joined" $net_name \
    [ord::dbu_to_microns $bar_bottom] [ord::dbu_to_microns $bar_top] $joins]
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# Five taps of each net, one in each fifth of the core width, VDD west
# and VSS east of the fifth's middle. They replace the straps as the
# nets' pins.
set core_width [expr {[$core xMax] - [$core xMin]}]
foreach {net_name side bar_bottom bar_top} [list VDD -1 $vdd_bar_bottom $vdd_bar_top VSS 1 $vss_bar_bottom $vss_bar_top] {
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
  }
  for {set tap 0} {$tap < $taps} {incr tap} {
    set middle [expr {[$core xMin] + ($tap * 2 + 1) * $core_width / (2 * $taps) + $side * $tap_offset}]
    set middle [expr {($middle / 10) * 10}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$middle - $tap_width / 2}] $bar_bottom [expr {$middle + $tap_width / 2}] $bar_top
    $bpin setPlacementStatus FIRM
    puts [format "Grid combs: %s tap %d at (%.2f, %.2f) um" $net_name [expr {$tap + 1}] \
      [ord::dbu_to_microns $middle] [ord::dbu_to_microns [expr {($bar_bottom + $bar_top) / 2}]]]
  }
}

source [file join [file dirname [info script]] check_supply.tcl]
