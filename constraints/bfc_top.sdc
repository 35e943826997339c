source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
# The two clocks are asynchronous. They are not put in clock groups: each crossing keeps a bound below.
if {$mode eq "shift"} {
  create_clock -name clk -period 40.0 [get_ports clk]
  create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
} else {
  create_clock -name clk -period 7.2727 [get_ports clk]
  create_clock -name fabric_clk -period 10.0 [get_ports fabric_clk]
}
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -setup 0.3 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk fabric_clk}]

# MODES
if {$mode eq "shift"} {
  # Scan shift: every scan flop shifts and the clock gates are open.
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift: test mode holds the resets inactive.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional mode: the chains capture and never shift.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: test mode is off.
  set_case_analysis 0 [get_ports test_mode]
}

# DERATES
# Every macro and the tile have slow, typical and fast views, so no instance needs the wider derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ELECTRICAL
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SAMPLES AND BEAMS ON CLK
set compute [at_mean_arrival clk]
set_input_delay {*}$compute -max 2.9 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$compute -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_output_delay {*}$compute -max 2.9 [get_ports {m_axis_beam_tdata[*] m_axis_beam_tvalid m_axis_beam_tlast m_axis_beam_tuser}]
set_output_delay {*}$compute -min 0.0 [get_ports {m_axis_beam_tdata[*] m_axis_beam_tvalid m_axis_beam_tlast m_axis_beam_tuser}]

# VISIBILITIES ON FABRIC_CLK
set fabric [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric -max 4.5 [get_ports m_axis_vis_tready]
set_input_delay {*}$fabric -min 0.0 [get_ports m_axis_vis_tready]
set_output_delay {*}$fabric -max 4.5 [get_ports {m_axis_vis_tdata[*] m_axis_vis_tvalid m_axis_vis_tlast m_axis_vis_tuser[*]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {m_axis_vis_tdata[*] m_axis_vis_tvalid m_axis_vis_tlast m_axis_vis_tuser[*]}]

# SCAN PORTS
# A quarter of the period in each mode: 10 ns of the 40 ns shift clock.
if {$mode eq "shift"} {
  set compute_scan 10.0
  set fabric_scan 10.0
} else {
  set compute_scan 1.82
  set fabric_scan 2.5
}
set_input_delay {*}$compute -max $compute_scan [get_ports {scan_in[*]}]
set_input_delay {*}$compute -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$compute -max $compute_scan [get_ports {scan_out[*]}]
set_output_delay {*}$compute -min 0.0 [get_ports {scan_out[*]}]
set_input_delay {*}$fabric -max $fabric_scan [get_ports scan_in_fabric]
set_input_delay {*}$fabric -min 0.0 [get_ports scan_in_fabric]
set_output_delay {*}$fabric -max $fabric_scan [get_ports scan_out_fabric]
set_output_delay {*}$fabric -min 0.0 [get_ports scan_out_fabric]

# CROSSINGS
# Every crossing between clk and fabric_clk, and every path from a reset input, is bounded by one period
# of its destination clock with clock latency ignored, and has no hold check. The Gray pointers are bounded
# more tightly, below. The bounds are the same in both modes. The Gray pointers are named by their
# synchronizers, because synthesis merges the top bit of each Gray count with its binary count.
set to_compute 7.2727
set to_fabric 10.0

# A Gray pointer's bits must not skew by a whole period of the source, or two increments could be seen at
# once. Each pointer is therefore bounded by the shorter of its two periods, not by its destination's.
set gray_pointer [expr {min($to_compute, $to_fabric)}]

# Each reset input into its own synchronizer
set_max_delay $to_compute -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $to_fabric -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# Fabric reset status into the compute domain: the synchronized fabric reset clears the FIFO's write side
# through a second synchronizer on clk.
set_max_delay $to_compute -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_cells u_vis_fifo.u_write_rst_sync.*]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_cells u_vis_fifo.u_write_rst_sync.*]

# FIFO write pointer into the fabric domain
set_max_delay $gray_pointer -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_vis_fifo.g_write_sync*.meta*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_vis_fifo.g_write_sync*.meta*]

# FIFO read pointer into the compute domain
set_max_delay $gray_pointer -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_cells u_vis_fifo.g_read_sync*.meta*]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_cells u_vis_fifo.g_read_sync*.meta*]

# Write-side reset status into the fabric domain
set_max_delay $to_fabric -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_vis_fifo.u_ready_sync.meta*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_vis_fifo.u_ready_sync.meta*]

# FIFO words, read by the fabric side only under the synchronized write pointer
set_max_delay $to_fabric -ignore_clock_latency -from [get_cells u_vis_fifo.g_word*.word*] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_cells u_vis_fifo.g_word*.word*] -to [get_clocks fabric_clk]
