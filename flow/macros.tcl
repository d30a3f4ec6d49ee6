# ----------------------------------------------------------------------
# macros.tcl: SRAM rows of the floorplan, found by master
# ----------------------------------------------------------------------

# macro rows in um; the window SRAM by fractions of the core
set north_strip   110.0
set west_offset   40.0
set bank_channel  90.0
set fft_channel   70.0
set seam          20.0
set window_centre 0.45
set window_height 0.3

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# ----------------------------------------------------------------------
# Macros by master and index
# ----------------------------------------------------------------------

# Banks and delay lines are ordered by the indices in brackets in their
# instance names, compared from the outermost level: bank 0 to 7, delay
# line of stage 1 (512 words) to stage 4.
proc index_key {name} {
  set key {}
  foreach {match index} [regexp -all -inline {\[([0-9]+)\\?\]} $name] {
    lappend key [format %04d $index]
  }
  join $key .
}

set banks {}
set delay_lines {}
set windows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    RM_IHPSG13_1P_512x64_* {
      lappend banks [list [index_key [$inst getName]] $inst]
    }
    RM_IHPSG13_2P_*x32_* {
      lappend delay_lines [list [index_key [$inst getName]] $inst]
    }
    RM_IHPSG13_1P_256x16_* {
      lappend windows $inst
    }
    RM_IHPSG13_* {
      error "macros: [$inst getName] ($master) has no place in the floorplan"
    }
  }
}
if {[llength $banks] != 8 || [llength $delay_lines] != 4 || [llength $windows] != 1} {
  error "macros: expected 8 banks, 4 delay lines and 1 window SRAM, found [llength $banks], [llength $delay_lines] and [llength $windows]"
}
foreach group [list $banks $delay_lines] {
  if {[llength [lsort -unique -index 0 $group]] != [llength $group]} {
    error "macros: the instance names do not order [lmap entry $group {[lindex $entry 1] getName}]"
  }
}

set banks [lmap entry [lsort -index 0 $banks] {lindex $entry 1}]
set delay_lines [lmap entry [lsort -index 0 $delay_lines] {lindex $entry 1}]
if {![string match RM_IHPSG13_2P_512x32_* [[[lindex $delay_lines 0] getMaster] getName]]} {
  error "macros: the first delay line is not the 512-word macro"
}

# ----------------------------------------------------------------------
# Turned placement
# ----------------------------------------------------------------------

# Every macro is turned 90 degrees, so that its Metal4 supply bars run
# east to west under the TopMetal1 straps. R90 puts the pins on the east
# edge and R270 on the west edge.
proc turned_width {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}

proc turned_height {inst} {
  ord::dbu_to_microns [[$inst getMaster] getWidth]
}

# The VDD bars are full length only in a strip along the pin edge: the
# strip's width is the length of the short VDD! bars.
proc vdd_strip {inst} {
  set master [$inst getMaster]
  set strip 0
  foreach mpin [[$master findMTerm VDD!] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMax] < [$master getHeight]} {
        set strip [expr {max($strip, [$box yMax])}]
      }
    }
  }
  ord::dbu_to_microns $strip
}

proc snap {value origin step} {
  expr {round(($value - $origin) / $step) * $step + $origin}
}

# The macro moves by whole sites, a strap pitch at most, until a
# TopMetal1 VDD strap of the grid lies inside its VDD strip.
proc place_turned {inst x y pins} {
  upvar core_left core_left core_bottom core_bottom site_width site_width row_height row_height
  set pitch $::env(GRID_STRAP_PITCH)
  set first_vdd [expr {$core_left + $::env(GRID_STRAP_OFFSET) + $pitch / 2}]
  set margin [expr {$::env(GRID_STRAP_WIDTH) / 2 + 0.5}]
  set strip [vdd_strip $inst]
  set x [snap $x $core_left $site_width]
  set y [snap $y $core_bottom $row_height]

  for {set step 0} {$step <= 2 * $pitch / $site_width} {incr step} {
    set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
    set low [expr {$x + $shift + ($pins eq "east" ? [turned_width $inst] - $strip : 0)}]
    set high [expr {$low + $strip}]
    set strap [expr {ceil(($low + $margin - $first_vdd) / $pitch) * $pitch + $first_vdd}]
    if {$strap <= $high - $margin} {
      set x [expr {$x + $shift}]
      break
    }
  }
  if {$strap > $high - $margin} {
    error "macros: no VDD strap fits the strip of [$inst getName]"
  }

  set orientation [expr {$pins eq "east" ? "R90" : "R270"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------

# facing pairs, pins toward the channel inside each pair
set row_top [expr {$core_top - $north_strip}]
set pairs {}
foreach {west east} $banks {
  lappend pairs [list $west $east $bank_channel]
}
foreach {west east} $delay_lines {
  lappend pairs [list $west $east $fft_channel]
}

set x [expr {$core_left + $west_offset}]
foreach pair $pairs {
  lassign $pair west east channel
  place_turned $west $x [expr {$row_top - [turned_height $west]}] east
  set x [expr {$x + [turned_width $west] + $channel}]
  place_turned $east $x [expr {$row_top - [turned_height $east]}] west
  set x [expr {$x + [turned_width $east] + $seam}]
}
set row_end [expr {$x - $seam}]
if {$row_end > $core_right} {
  error [format "macros: the macro row ends at %.1f um, beyond the core's east edge at %.1f um" $row_end $core_right]
}

# ----------------------------------------------------------------------
# Window SRAM
# ----------------------------------------------------------------------

# south band, west of centre, pins east toward the gate
set window [lindex $windows 0]
set band_top [expr {$row_top - [turned_height [lindex $banks 0]]}]
set x [expr {$core_left + $window_centre * ($core_right - $core_left) - [turned_width $window] / 2}]
set y [expr {$core_bottom + $window_height * ($band_top - $core_bottom)}]
place_turned $window $x $y east

puts [format "Macros: row from %.1f to %.1f um, top at %.1f um, south band %.1f um tall" \
  [expr {$core_left + $west_offset}] $row_end $row_top [expr {$band_top - $core_bottom}]]
