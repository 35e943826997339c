source flow/common.tcl

set ::clock_tree_built 1
load_stage 4_cts
routing_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
file mkdir $build/reports

# CLOCK BALANCE AT GLOBAL ROUTE
# The tree stage balances the top's branches on estimated wires. On the global routes, branches that it
# had balanced came out up to 0.8 ns apart, behind the long wires of the tree across the field, and the
# repair at global route would have fixed setup against that skew. The branches and the SRAM and tile
# clock pins are balanced again on the global routes, read back as parasitics, since the estimator lost
# track of its own state once stages came and went (EST-0104 in the repair that followed). The route stage
# starts again from the result.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100
estimate_parasitics -global_routing -spef_file $build/5_0_global_route.spef
read_spef $build/5_0_global_route.spef
set balance_name clk_route_delay
source flow/clock_balance.tcl
detailed_placement
check_placement -verbose

save_stage 5_0_clock
