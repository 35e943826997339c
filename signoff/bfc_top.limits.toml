kind = "block"
kit = "ihp-sg13g2"
cells = 30000                  # twice the top's own planned 15,000

[limits]
ir_drop_pct = 1.5              # the top's share of 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.2727             # compute, 137.5 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 10.0               # fabric, 100 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0               # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# PORTS

[[timing.port]]
name = "s_axis_*"              # samples and configuration, on clk
modes = ["func"]
input_ns = [0.0, 2.9]
against = "mean"

[[timing.port]]
name = "m_axis_beam_*"         # beams, on clk
modes = ["func"]
output_ns = [0.0, 2.9]
against = "mean"

[[timing.port]]
name = "m_axis_vis_*"          # visibilities and their TREADY, on fabric_clk
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
against = "mean"

[[timing.port]]
name = "scan_in*"              # scan data, a quarter of the shift period
modes = ["shift"]
input_ns = [0.0, 10.0]
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
against = "mean"

[[timing.port]]
name = "*"                     # on-chip neighbours
driver = "sg13g2_buf_4"
load_ff = 10

# GOALS

[[goal]]
figure = "bench_set_interval_cycles"   # one sample set every 4 cycles, 34.4 MS/s per input
max = 4

[[goal]]
figure = "bench_beam_latency_cycles"   # corner-turn read to beam output
max = 12

[[goal]]
figure = "die_area_um2"                # outline fixed at RTL freeze: 2,764.80 x 2,126.88 um, 1.3:1
max = 5880400
