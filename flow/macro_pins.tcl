# ----------------------------------------------------------------------
# macro_pins.tcl: a net of its own for close SRAM pins
# ----------------------------------------------------------------------

# The two-port SRAMs have their A and B BIST data pins 0.51 um apart,
# and the BIST feeds both from one net. The router joins such pins with
# a patch that leaves a Metal2 notch under 0.21 um (rule M2.b), which
# its own check does not see. Every pin within 1 um of a pin of its net
# on the same macro gets a buffer of its own.
set pin_reach 1.0
set pin_cell  sg13g2_buf_1

set block [ord::get_db_block]
set separated 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    dict lappend nets [$net getName] [list $iterm \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }

  dict for {name pins} $nets {
    set kept {}
    foreach pin [lsort -real -index 2 $pins] {
      lassign $pin iterm x y
      set close 0
      foreach other $kept {
        if {abs($x - [lindex $other 1]) + abs($y - [lindex $other 2]) < $pin_reach} {
          set close 1
        }
      }
      if {!$close} {
        lappend kept $pin
        continue
      }
      insert_buffer -buffer_cell $pin_cell -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
        -location [list $x $y] -buffer_name macro_pin_buffer -net_name macro_pin_net
      incr separated
    }
  }
}
puts "Macro pins given a net of their own: $separated"
