source flow/common.tcl

# One corner a session: with several loaded, every view gets the slow clock-to-output.
set corner $::env(CORNER)
set stage $::env(STAGE)

# The views are written without the ports' driving cell, which write_timing_model would add into every arc.
set ::timing_model_view 1
load_stage $stage $corner
estimate_parasitics -placement

write_timing_model -library_name bfc_tile_$corner -cell_name bfc_tile $build/bfc_tile_$corner.lib
if {$corner eq "slow"} {
  # The abstract blocks every layer that the tile uses across its whole area, so the top crosses a tile
  # only with its TopMetal1 grid.
  write_abstract_lef -bloat_occupied_layers $build/bfc_tile.lef
}
