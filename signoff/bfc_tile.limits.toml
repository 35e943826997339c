kind = "block"
kit = "ihp-sg13g2"
cells = 33000                  # twice the tile's planned 16,500

[limits]
ir_drop_pct = 1.5              # the tile's share of 3% per rail

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.2727             # 137.5 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.22]

# GOALS

[[goal]]
figure = "die_area_um2"        # frozen at RTL freeze: 877.44 x 876.96 um, 58% utilization at the floorplan
max = 769480
