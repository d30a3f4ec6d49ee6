# ----------------------------------------------------------------------
# rx_dfe.sdc: constraints for the func, shift and bist modes
# ----------------------------------------------------------------------

# Signoff names the mode in SIGNOFF_MODE. Synthesis and layout leave it
# unset and get the layout mode: func timing with scan_en left free, so
# that the scan enable tree and the shift paths are timed and repaired.
# bist runs the March at the func clock, and its enables come from
# registers, so it shares the func settings.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift bist layout}} {
  error "rx_dfe.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set clk_period 8.333
if {$mode eq "shift"} {
  set clk_period 33.333
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 50.0 [get_ports tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ----------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------

# test_mode is static. It selects the reset bypass and blocks every
# SRAM enable, so it is held for the mode that is timed.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# scan_en shifts the chains and opens every clock gate. The layout mode
# leaves it free to time both settings at once.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode ne "layout"} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]

# ----------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# north edge
set north_inputs [get_ports {cube_req_valid cube_req_addr[*] cube_rd_ready cfg_valid cfg_data[*] rsp_ready chirp_strobe}]
set north_outputs [get_ports {cube_req_ready cube_rd_valid cube_rd_data[*] cube_wr_done cube_wr_chirp[*] cfg_ready rsp_valid rsp_data[*]}]
set_input_delay {*}$clk_outside -max 3.3 $north_inputs
set_input_delay {*}$clk_outside -min 0.0 $north_inputs
set_output_delay {*}$clk_outside -max 3.3 $north_outputs
set_output_delay {*}$clk_outside -min 0.0 $north_outputs

# south edge
set south_inputs [get_ports {mod_bits[*]}]
set_input_delay {*}$clk_outside -max 4.2 $south_inputs
set_input_delay {*}$clk_outside -min 0.0 $south_inputs

# scan chains, half a tck period outside; the layout mode keeps the
# shift mode's inside time of 8.333 ns at its own period
set scan_outside 25.0
if {$mode eq "layout"} {
  set scan_outside 0.0
}
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$clk_outside -max $scan_outside [concat $scan_inputs [get_ports scan_en]]
set_input_delay {*}$clk_outside -min 0.0 [concat $scan_inputs [get_ports scan_en]]
set_output_delay {*}$clk_outside -max $scan_outside $scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $scan_outputs

# ----------------------------------------------------------------------
# tck interfaces
# ----------------------------------------------------------------------

set tck_outside [at_mean_arrival tck]

# test data register
set tdr_inputs [get_ports {tdr_sel tdr_capture tdr_shift tdr_update tdr_tdi}]
set tdr_outputs [get_ports tdr_tdo]
set_input_delay {*}$tck_outside -max 25.0 $tdr_inputs
set_input_delay {*}$tck_outside -min 0.0 $tdr_inputs
set_output_delay {*}$tck_outside -max 25.0 $tdr_outputs
set_output_delay {*}$tck_outside -min 0.0 $tdr_outputs

# tck scan chain
set tck_scan_inputs [get_ports scan_tck_in]
set tck_scan_outputs [get_ports scan_tck_out]
set_input_delay {*}$tck_outside -max $scan_outside $tck_scan_inputs
set_input_delay {*}$tck_outside -min 0.0 $tck_scan_inputs
set_input_delay {*}$tck_outside -max $scan_outside -add_delay [get_ports scan_en]
set_input_delay {*}$tck_outside -min 0.0 -add_delay [get_ports scan_en]
set_output_delay {*}$tck_outside -max $scan_outside $tck_scan_outputs
set_output_delay {*}$tck_outside -min 0.0 $tck_scan_outputs

# ----------------------------------------------------------------------
# Mode exceptions
# ----------------------------------------------------------------------

# The tester holds the functional ports while the chains shift, and the
# scan ports carry nothing in the functional modes.
if {$mode eq "shift"} {
  set_false_path -from [concat $north_inputs $south_inputs]
  set_false_path -to $north_outputs
} elseif {$mode ne "layout"} {
  set_false_path -from [concat $scan_inputs $tck_scan_inputs]
  set_false_path -to [concat $scan_outputs $tck_scan_outputs]
}

# ----------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------

# The BIST request and mask cross from tck to clk, busy, done and the
# fail bits from clk to tck. Each request, busy and done bit enters a
# two-flop synchronizer, and the mask and fail bits are held while the
# synchronized handshake reads them, so one clk period bounds every path.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# The resets are asserted asynchronously and released through their
# synchronizers. test_mode routes them straight to every register, where
# one clk period bounds the tree.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
# no hold relation to an asynchronous reset
set_false_path -hold -from [get_ports {rst_n trst_n}]
