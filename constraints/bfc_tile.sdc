source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
if {$mode eq "shift"} {
  create_clock -name clk -period 40.0 [get_ports clk]
} else {
  create_clock -name clk -period 7.2727 [get_ports clk]
}
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODES
if {$mode eq "shift"} {
  # Scan shift: every scan flop shifts and the clock gates are open.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional mode: the chains capture and never shift.
  set_case_analysis 0 [get_ports scan_en]
}
# test_mode drives nothing inside the tile, because the top holds the resets in test mode.

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ELECTRICAL
set_max_fanout 8 [current_design]
# The tile's timing views are written without the driving cell, which write_timing_model would count into
# every arc.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# DATA PORTS
# Every data input is registered at its pin and every data output is driven by a register at its pin.
# The tile keeps 1.5 ns of the cycle for that short path, and the top gets the rest for the spine.
set outside [at_mean_arrival clk]
set data_inputs [get_ports {feed_data[*] feed_valid feed_first weight_data[*] weight_valid weight_index[*] drain_valid drain_index[*]}]
set data_outputs [get_ports {pbeam_data[*] pbeam_valid drain_data[*]}]
set_input_delay {*}$outside -max 5.55 $data_inputs
# The first-sample pins also enable the weight activation gate, whose clock pin sits about 0.65 ns ahead of
# the registers, so the top delivers them that much earlier.
set_input_delay {*}$outside -max 4.8 [get_ports {feed_valid feed_first}]
# The top drives every data pin from a spine register, whose clock to output alone is above 0.15 ns at
# the fast corner, so the pin registers need no hold delay in front of them.
set_input_delay {*}$outside -min 0.15 $data_inputs
set_output_delay {*}$outside -max 5.55 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# RESET
# The reset arrives from the top's synchronizer across the die and fans out to every flop here.
set_input_delay {*}$outside -max 3.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# SCAN PORTS
# A quarter of the period in each mode: 10 ns of the 40 ns shift clock.
if {$mode eq "shift"} {
  set scan_budget 10.0
} else {
  set scan_budget 1.82
}
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
