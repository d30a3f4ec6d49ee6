# ----------------------------------------------------------------------
# clock_repair.tcl: tap padding, clock report and repairs after the tree
# ----------------------------------------------------------------------

set pad_cell      sg13g2_buf_2
set pad_tolerance 0.04
set sram_advance  0.4
set pad_limit     24
set fanout_limit  8
set split_cell    sg13g2_buf_8
set port_cell     sg13g2_buf_4

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

namespace eval ::clock_pad {}

proc ::clock_pad::rise {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock_repair: no rising clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# registers, or macro clock pins, below a tap buffer
proc ::clock_pad::mean_below {inst} {
  set pending [list [[$inst findITerm X] getNet]]
  set times {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend pending [[$load findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[string match sg13g2_*lgcp* $master]} {
        lappend pending [[$load findITerm GCLK] getNet]
      } else {
        lappend times [rise [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]]
      }
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# ----------------------------------------------------------------------
# Small clock nets
# ----------------------------------------------------------------------

# The tree builder leaves a net of ten sinks or fewer as it stands, over
# the fanout limit of 8. Its sinks are split by place into groups of at
# most 8, each behind a buffer of its own, so every sink keeps the same
# depth.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list [expr {[$box xMin] + [$box yMin]}] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $box]
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set box [lindex $group 0 2]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    insert_buffer -buffer_cell $split_cell -load_pins [get_pins [lmap load $group {lindex $load 1}]] \
      -location $location -buffer_name clock_split -net_name clock_split_net
  }
  incr split
}
estimate_parasitics -placement
puts "Clock nets split for fanout: $split"

# ----------------------------------------------------------------------
# Tap padding
# ----------------------------------------------------------------------

# Every tap is padded to the latest tap's mean insertion delay at the
# slow corner, and every SRAM tap to that less the SRAM's advance. The
# pads stand at the column, and the first pad, as strong as the tap,
# drives the long wire to the tap. Each later pad goes in ahead of it.
set taps {}
set srams {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    dict set taps $inst [::clock_pad::mean_below $inst]
  } elseif {[string match clock_sram_* [$inst getName]]} {
    dict set srams $inst [::clock_pad::mean_below $inst]
  }
}

set pads 0
if {[dict size $taps]} {
  set target [tcl::mathfunc::max {*}[dict values $taps]]
  foreach {group goal} [list $taps $target $srams [expr {$target - $sram_advance}]] {
    dict for {inst mean} $group {
      set input [get_pins [$inst getName]/A]
      set start [::clock_pad::rise $input]
      set needed [expr {$goal - $mean}]
      set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
      set location [lmap value [$driver getLocation] {ord::dbu_to_microns $value}]
      set name [string map {clock_ clock_pad_} [$inst getName]]
      set loads $input
      set cell [[$inst getMaster] getName]
      set count 0
      while {[::clock_pad::rise $input] - $start < $needed - $pad_tolerance && $count < $pad_limit} {
        set pad [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
          -buffer_name ${name}_$count -net_name ${name}_${count}_net]
        estimate_parasitics -placement
        if {$count == 0} {
          assign_ndr -ndr clock_double -net [get_full_name [get_nets -of_objects [get_pins [get_full_name $pad]/X]]]
          set loads [get_pins [get_full_name $pad]/A]
          set cell $pad_cell
        }
        incr count
        incr pads
      }
    }
  }
  puts [format "Clock padding: %d buffers, taps aimed at %.3f ns at the slow corner" $pads $target]
}

# The placed spine, ribs, taps and pads stay as built.
foreach inst [$block getInsts] {
  if {[regexp {^clock_(root|trunk|spine|column|tap|sram|pad)_?} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] clock_report.tcl]

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Scan inputs that the stitch joined after the ports were buffered, and
# any other input that meets logic directly, get a buffer at the pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    insert_buffer -buffer_cell $port_cell -net [$net getName] -location $location \
      -buffer_name port_buffer -net_name port_buffer_net
    incr port_buffers
  }
}
puts "Port buffers added: $port_buffers"

source [file join [file dirname [info script]] macro_pins.tcl]

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# The constraints are read again with the tree built, so that the port
# budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
