# CELLS
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_1 sg13g2_dfrbp_2}

# FLOORPLAN
set tile_utilization 0.58
set tile_core_margin {7.68 7.56}     ;# x, y: 16 sites and 2 rows

# SCAN
set sync_first_stages {*.meta$*}     ;# the first flop of every bfc_sync and bfc_reset_sync

# PINS
set pin_layer Metal4

# POWER GRID
set tile_strap_width 1.6
set tile_via_pitch 100.8             ;# along each rail, for each net

# PLACEMENT
set place_density 0.70
set timing_driven 1

# CLOCK TREE
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 150
set clock_buffer_distance 200             ;# at 300 a gated root drove 16 buffers
set clock_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}

# REPAIR
set place_repair_margin 0                 ;# slew and capacitance, percent
set route_repair_margin 20                ;# the routed level's extracted wires came out slower
set setup_margin 0.05
set hold_margin 0.05                      ;# ns, at both corners

# ROUTING
set signal_layers Metal2-Metal4
set layer_adjustments {Metal2 0.5 Metal3 0.2 Metal4 0.2}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
