source flow/common.tcl
source flow/eco_procs.tcl

# ECO, FIRST PART: THE CLOCK BALANCE ON THE ROUTED LEVEL
# The tree is balanced on the extracted parasitics of the routed level (flow/clock_balance.tcl), and its
# edits are routed here and extracted (FINISH_IN=6_1_balance) before the repairs (flow/eco.tcl). Each net
# that the balance edits loses its parasitics, and a long clock wire then counts as none: in one session
# with the repairs, the balance's delayed branches came out up to 0.2 ns later than the repairs had seen
# (run top-route-26), and its stages in front of an ingest read gate cost 0.4 ns of setup that the repairs
# never saw (release-3).
set ::clock_tree_built 1
read_db $build/6_final.odb
read_timing {slow fast}
read_constraints
foreach corner {slow fast} { read_spef -corner $corner $build/6_final_$corner.spef }
routing_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
file mkdir $build/reports

remove_fillers
set before [net_pins]
global_route -start_incremental
set placed [cell_places]
source flow/clock_procs.tcl
set balance_chain 1
set balance_limits 1
source flow/clock_balance.tcl

# The balance's stages are legalized at once, while the space beside their buffers is free. Legalized
# together with the 2,746 hold cells that follow, some moved far enough to drive their wires in 0.4 to
# 0.5 ns, and a branch ended 0.44 ns late (run top-route-16).
legalize_changed $placed
check_placement -verbose
puts "Nets routed again: [destroy_changed_wires $before]"
global_route -end_incremental -congestion_report_file $build/reports/6_1_balance_congestion.rpt
global_connect
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/reports/6_1_balance_drc.rpt -droute_end_iter 64 -verbose 1
global_connect

save_stage 6_1_balance
