# CELLS
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_1 sg13g2_dfrbp_2}

# FLOORPLAN
set tile_utilization 0.58
set tile_core_margin {7.68 7.56}     ;# x, y: 16 sites and 2 rows
set die_aspect 1.3
set west_band 110.0                  ;# input registers and the vertical input bus
set field_gap 45.0                   ;# vertical wires between the SRAM column and the tiles
set tile_channel 40.0
set top_edge_margin 15.12            ;# 4 rows north and south of the tile rows
set east_margin 30.0

# SCAN
set sync_first_stages {*.meta$*}     ;# the first flop of every bfc_sync and bfc_reset_sync

# MACROS
set sram_halo 10.0
set sram_pair_gap 20.0               ;# back-to-back SRAM edges without pins

# PINS
if {$level eq "bfc_tile"} {
  set pin_layer Metal4
} else {
  set pin_layer Metal3
}

# POWER GRID
set tile_strap_width 1.6
set tile_via_pitch 100.8             ;# along each rail, for each net
set top_strap_width 1.6
set sram_strap_pitch 15.12
set top_pin_width 2.2                ;# TopMetal1 straps, the top's supply pins
set top_pin_pitch 75.6
set top_pin_offset 13.6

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
set top_clock_insertion 4.75         ;# mean at the top's flops, slow corner
set sram_clock_lead 0.30
set sram_clock_reach 500.0           ;# farthest tree buffer that may feed an SRAM or gate clock pin
set clock_trunk_spacing 250.0

# REPAIR AFTER THE TREE
set setup_margin 0.05
set hold_margin 0.05

# ROUTING
if {$level eq "bfc_tile"} {
  set signal_layers Metal2-Metal4
  set layer_adjustments {Metal2 0.5 Metal3 0.2 Metal4 0.2}
} else {
  set signal_layers Metal2-Metal5
  set layer_adjustments {Metal2 0.15 Metal3 0.3 Metal4 0.05 Metal5 0.1}   ;# the field channels need Metal2 and Metal4
}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
