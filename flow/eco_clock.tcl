source flow/common.tcl
source flow/eco_procs.tcl

# ECO, FIRST PART: THE CLOCK BALANCE ON THE ROUTED LEVEL
# The tree is balanced on the extracted parasitics of the routed level (flow/clock_balance.tcl), and its
# edits are routed here and extracted (FINISH_IN=6_1_balance) before the repairs (flow/eco.tcl). Each net
# that the balance edits loses its parasitics, and a long clock wire then counts as none: in one session
# with the repairs, the balance's delayed branches came out up to 0.2 ns later than the repairs had seen
# (run top-route-26), and its stages in front of an ingest read gate cost 0.4 ns of setup that the repairs
# never saw (release-3).
# It runs twice. The first pass (6_0_leaf, the routed level after flow/eco_leaf.tcl, to 6_1_balance) moves branches both ways. Its new stages are
# measured before their nets have parasitics, and some came out far later than measured: a flagger group
# gate's two stages took 0.79 ns once routed (run top-route-28, its flops at 5.193 ns, over the 5.1 ns cap).
# The second pass (BALANCE_ADD=0, 6_2_balance to 6_3_trim) reads the first's extraction and only takes
# stages out or swaps them for faster ones.
set input 6_0_leaf
set output 6_1_balance
if {[info exists ::env(BALANCE_IN)]} { set input $::env(BALANCE_IN) }
if {[info exists ::env(BALANCE_OUT)]} { set output $::env(BALANCE_OUT) }
set balance_add 1
if {[info exists ::env(BALANCE_ADD)]} { set balance_add $::env(BALANCE_ADD) }
# In the trim pass a branch with a port register under the window's floor of 4.4 ns (specification, Clock
# tree), with 0.05 ns to spare, may still gain stages.
set balance_port_floor [expr {$balance_add ? 0.0 : 4.45}]
set ::clock_tree_built 1
read_db $build/$input.odb
read_timing {slow fast}
read_constraints
foreach corner {slow fast} { read_spef -corner $corner $build/${input}_$corner.spef }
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
# The trim pass's stages need names of their own: the first pass's are taken
if {!$balance_add} { set balance_name clk_trim_delay }
source flow/clock_balance.tcl

# The balance's stages are legalized at once, while the space beside their buffers is free. Legalized
# together with the 2,746 hold cells that follow, some moved far enough to drive their wires in 0.4 to
# 0.5 ns, and a branch ended 0.44 ns late (run top-route-16).
legalize_changed $placed
check_placement -verbose
puts "Nets routed again: [destroy_changed_wires $before]"
global_route -end_incremental -congestion_report_file $build/reports/${output}_congestion.rpt
global_connect
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/reports/${output}_drc.rpt -droute_end_iter 64 -verbose 1
global_connect

save_stage $output
