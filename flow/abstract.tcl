source flow/common.tcl

# One corner a session: with several loaded, every view gets the slow clock-to-output.
set corner $::env(CORNER)
set stage $::env(STAGE)

# The views are written without the ports' driving cell, which write_timing_model would add into every arc.
set ::timing_model_view 1
set ::clock_tree_built 1
read_db $build/$stage.odb
read_timing $corner
read_spef $build/${stage}_$corner.spef
read_constraints

write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
source flow/clock_report.tcl
clock_report $build/reports/clock_$corner.txt
if {$corner eq "slow"} {
  # The abstract blocks every layer that the level uses across its whole area, so the top crosses a tile
  # only with its TopMetal1 grid.
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
