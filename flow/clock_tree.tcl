# ----------------------------------------------------------------------
# clock_tree.tcl: clk spine, ribs and taps before the tree
# ----------------------------------------------------------------------

# places in um, cells
set spine_gap      12.0
set edge_inset     20.0
set channel_height 0.3
set halo           10.0
set south_taps     8
set trunk_cell     sg13g2_buf_16
set spine_cell     sg13g2_buf_16
set tap_cell       sg13g2_buf_8

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

namespace eval ::clock_tree {
  variable taps {}
  variable nets {}
  variable halo
}
set ::clock_tree::halo $halo

# ----------------------------------------------------------------------
# Macro row and channels
# ----------------------------------------------------------------------

# The row holds every macro whose top lies near the highest top. A
# channel is the gap between an R90 macro and the R270 macro east of it.
set tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tops [ord::dbu_to_microns [[$inst getBBox] yMax]]
  }
}
set row_top [tcl::mathfunc::max {*}$tops]

set row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [ord::dbu_to_microns [[$inst getBBox] yMax]] > $row_top - 10.0} {
    set box [$inst getBBox]
    lappend row [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
      [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
  }
}
set row [lsort -real -index 0 $row]
set row_east [tcl::mathfunc::max {*}[lmap macro $row {lindex $macro 1}]]
set row_bottom [tcl::mathfunc::min {*}[lmap macro $row {lindex $macro 2}]]

set channels {}
foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
  if {[lindex $west 3] eq "R90" && [lindex $east 3] eq "R270"} {
    lappend channels [list [lindex $west 1] [lindex $east 0]]
  }
}
if {![llength $channels]} {
  error "clock_tree: no channel found in the macro row"
}

# ----------------------------------------------------------------------
# Columns and taps
# ----------------------------------------------------------------------

# A column is a node of the spine, at the top of the south band. Every
# channel has one, and so do the west end of the band and the region
# east of the macro row. The channel taps stand low in their channels,
# below the banks' pin fields, which fill the channels at mid-height.
set spine_y [expr {$row_bottom - $spine_gap}]
set north_y [expr {($row_top + $core_top) / 2}]
set channel_y [expr {$row_bottom + $channel_height * ($row_top - $row_bottom)}]
set band_y [expr {($core_bottom + $row_bottom) / 2}]

set columns [list [list west [expr {$core_left + $edge_inset}]]]
set index 0
foreach channel $channels {
  lassign $channel left right
  lappend columns [list channel$index [expr {($left + $right) / 2}]]
  incr index
}
set east_x [expr {($row_east + $core_right) / 2}]
lappend columns [list east $east_x]

# tap: name, column, x, y, region
set tap_list {}
set index 0
foreach channel $channels {
  lassign $channel left right
  set x [expr {($left + $right) / 2}]
  lappend tap_list [list channel$index channel$index $x $channel_y [list channel $left $right]]
  lappend tap_list [list north$index channel$index $x $north_y [list north]]
  incr index
}
lappend tap_list [list east east $east_x $channel_y [list east]]
lappend tap_list [list north_east east $east_x $north_y [list north]]

# south band taps, the westmost on the west end's column
proc ::clock_tree::nearest_column {x columns} {
  set nearest ""
  foreach column $columns {
    lassign $column name column_x
    if {$nearest eq "" || abs($column_x - $x) < $best} {
      set nearest $name
      set best [expr {abs($column_x - $x)}]
    }
  }
  return $nearest
}

set segment [expr {($core_right - $core_left) / $south_taps}]
for {set index 0} {$index < $south_taps} {incr index} {
  set x [expr {$core_left + ($index + 0.5) * $segment}]
  set column west
  if {$index > 0} {
    set column [::clock_tree::nearest_column $x $columns]
  }
  lappend tap_list [list south$index $column $x $band_y [list south]]
}

# ----------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------

proc ::clock_tree::snap {x y} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  list $x $y
}

# placed buffer, its output ruled unless a leaf net
proc ::clock_tree::buffer {name cell x y input {ruled 1}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master clock_$name]
  $inst setLocation {*}[snap $x $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  if {$ruled} {
    lappend ::clock_tree::nets $output
  }
  return $output
}

set clk [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clk getITerms] {
  if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    lappend sinks $iterm
  }
}

# root at the pin, trunk up to the spine
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root [::clock_tree::buffer root $trunk_cell $pin_x [expr {$core_bottom + 2.0}] $clk]
set trunk [::clock_tree::buffer trunk $trunk_cell $pin_x $spine_y $root]

# two halves of the spine, each at the middle of its columns
set west_columns {}
set east_columns {}
foreach column $columns {
  if {[lindex $column 1] < $pin_x} {
    lappend west_columns $column
  } else {
    lappend east_columns $column
  }
}

set column_nets {}
foreach half {west east} {
  set members [set ${half}_columns]
  if {![llength $members]} {
    continue
  }
  set xs [lmap column $members {lindex $column 1}]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set spine [::clock_tree::buffer spine_$half $spine_cell $middle $spine_y $trunk]
  foreach column $members {
    lassign $column name x
    dict set column_nets $name [::clock_tree::buffer column_$name $spine_cell $x $spine_y $spine]
  }
}

# one tap a region, on its column
foreach tap $tap_list {
  lassign $tap name column x y region
  set net [::clock_tree::buffer tap_$name $tap_cell $x $y [dict get $column_nets $column] 0]
  dict set ::clock_tree::taps $name [list $net $x $y $region]
}

# ----------------------------------------------------------------------
# Sinks to taps
# ----------------------------------------------------------------------

# A sink goes to the nearest tap of its own region. One that lies in no
# region, such as under the seams, goes to the nearest tap of all.
proc ::clock_tree::region_of {x y} {
  lassign $::clock_tree::bounds row_bottom row_top row_east
  if {$y >= $row_top} {
    return north
  }
  if {$y < $row_bottom} {
    return south
  }
  if {$x >= $row_east} {
    return east
  }
  return channel
}

proc ::clock_tree::nearest {x y region} {
  set best ""
  foreach {name tap} $::clock_tree::taps {
    lassign $tap net tap_x tap_y bounds
    set kind [lindex $bounds 0]
    if {$region ne "" && $kind ne $region} {
      continue
    }
    set halo $::clock_tree::halo
    if {$kind eq "channel" && $region ne "" && ($x < [lindex $bounds 1] - $halo || $x > [lindex $bounds 2] + $halo)} {
      continue
    }
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $shortest} {
      set best $name
      set shortest $distance
    }
  }
  return $best
}

proc ::clock_tree::location {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::clock_tree::tap_of {iterm} {
  lassign [location $iterm] x y
  set tap [nearest $x $y [region_of $x $y]]
  if {$tap eq ""} {
    set tap [nearest $x $y ""]
  }
  return $tap
}

proc ::clock_tree::centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc ::clock_tree::tap_net {tap} {
  lindex [dict get $::clock_tree::taps $tap] 0
}

proc ::clock_tree::move {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

set ::clock_tree::bounds [list $row_bottom $row_top $row_east]
set early {}
set gates {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
    continue
  }
  set tap [::clock_tree::tap_of $iterm]

  # SRAM clock pins in a channel are tapped ahead of the leaf tree
  if {[[$inst getMaster] isBlock] && [string match channel* $tap]} {
    dict lappend early $tap $iterm
    continue
  }
  ::clock_tree::move [list $iterm] [::clock_tree::tap_net $tap]
}

# The SRAM clock of a channel comes straight from its column, a leaf
# tree earlier than the registers, which the read path needs.
dict for {tap iterms} $early {
  set column [[[$block findInst clock_tap_$tap] findITerm A] getNet]
  set net [::clock_tree::buffer sram_$tap $tap_cell {*}[::clock_tree::centre $iterms] $column 0]
  ::clock_tree::move $iterms $net
}

# ----------------------------------------------------------------------
# Clock gates by region
# ----------------------------------------------------------------------

# A gate keeps the registers of the region where most of them lie, and
# a copy of it, on the same enables, takes those of each other region
# that holds at least a leaf cluster. No gated tree then crosses the
# block, and each gate stands at its registers.
set least_group $::env(CTS_CLUSTER_SIZE)
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend groups [::clock_tree::tap_of $iterm] $iterm
    }
  }
  set order [lsort -integer -decreasing -index 1 [lmap {tap iterms} $groups {list $tap [llength $iterms]}]]
  set main [lindex $order 0 0]
  set kept [dict get $groups $main]
  foreach entry [lrange $order 1 end] {
    lassign $entry tap count
    if {$count < $least_group} {
      lappend kept {*}[dict get $groups $tap]
      dict unset groups $tap
    }
  }

  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [::clock_tree::tap_net $main]
  $gate setLocation {*}[::clock_tree::snap {*}[::clock_tree::centre $kept]]

  foreach tap [dict keys $groups] {
    if {$tap eq $main} {
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$tap"]
    foreach pin {GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect [::clock_tree::tap_net $tap]
    set net [odb::dbNet_create $block "[$gated getName]_$tap"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set iterms [dict get $groups $tap]
    ::clock_tree::move $iterms $net
    $copy setLocation {*}[::clock_tree::snap {*}[::clock_tree::centre $iterms]]
    $copy setPlacementStatus PLACED
    incr copies
  }
}

# ----------------------------------------------------------------------
# Unused branches
# ----------------------------------------------------------------------

# Taps that got no sink, then columns and spine halves that drive
# nothing, are taken out again.
proc ::clock_tree::loads {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

foreach level {tap_ column_ spine_} {
  foreach inst [$block getInsts] {
    if {![string match clock_$level* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {[::clock_tree::loads $output] == 0} {
      if {$level eq "tap_"} {
        dict unset ::clock_tree::taps [string range [$inst getName] [string length clock_tap_] end]
      }
      set ::clock_tree::nets [lsearch -all -inline -not -exact $::clock_tree::nets $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
}

# ----------------------------------------------------------------------
# Rules and the tree builder
# ----------------------------------------------------------------------

create_ndr -name clock_double -width *2 -spacing *2
foreach net $::clock_tree::nets {
  assign_ndr -ndr clock_double -net [$net getName]
}

# Leaf trees grow under every clock gate and every tap, and tck gets a
# tree of its own. The gated trees are built first, the deepest first,
# so that the tap trees are balanced against the delay behind the gates.
proc ::clock_tree::gated {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm GCLK] getNet]
      lappend found [list $depth [$output getName]] {*}[gated $output [expr {$depth + 1}]]
    }
  }
  return $found
}

set leaf_nets {}
set gated_nets {}
dict for {name tap} $::clock_tree::taps {
  set net [lindex $tap 0]
  lappend leaf_nets [$net getName]
  lappend gated_nets {*}[::clock_tree::gated $net 1]
}
lappend leaf_nets [[[$block findBTerm tck] getNet] getName]

# The new buffers are legalized now, so that the tree builder starts
# from legal places.
global_connect
detailed_placement

set depths [lsort -integer -decreasing -unique [lmap entry $gated_nets {lindex $entry 0}]]
foreach depth $depths {
  set nets [lmap entry $gated_nets {expr {[lindex $entry 0] == $depth ? [lindex $entry 1] : [continue]}}]
  clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr none -no_inverters -clk_nets $nets
}

set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr none -no_inverters -clk_nets $leaf_nets]
puts [format "Clock tree: %d taps, %d gate copies, %d gated trees, spine at %.1f um" \
  [dict size $::clock_tree::taps] $copies [llength $gated_nets] $spine_y]
