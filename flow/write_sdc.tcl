source flow/common.tcl

# The constraints of one mode as the timer reads them on the routed level, port budgets included
set stage $::env(STAGE)
set mode $::env(MODE)
set ::clock_tree_built 1
read_db $build/$stage.odb
read_timing slow
read_spef $build/${stage}_slow.spef
read_constraints
write_sdc -digits 4 $build/${level}_$mode.sdc
