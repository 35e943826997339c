source flow/common.tcl
source flow/repair.tcl
source flow/clock_procs.tcl

load_stage 3_place {slow fast}
routing_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Liberty's fanout limit of 8 binds the tree too, so no leaf buffer drives more than 8 sinks.
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
  -balance_levels -apply_ndr none -dont_use_dummy_load]

if {$level eq "bfc_tile"} {
  # TILE TREE
  clock_tree_synthesis {*}$tree_options
} else {
  source flow/top_clock.tcl
}
repair_clock_nets

# LEAF FANOUT
split_clock_buffers clkbuf* $clock_cluster_size
set_propagated_clock [all_clocks]
detailed_placement

# PORT BUDGETS
# The budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
source flow/clock_report.tcl
clock_report $build/reports/4_cts_clock.txt

# SETUP AND HOLD
# Setup is repaired in functional mode. Hold is repaired with the test controls free, so that the scan
# shift paths between neighbouring flops get their delay too. A last pass mends setup that the hold
# buffers took.
repair_setup
set test_ports [get_ports scan_en]
if {$level eq "bfc_top"} { set test_ports [get_ports {scan_en test_mode}] }
unset_case_analysis $test_ports
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -match_cell_footprint
set_case_analysis 0 $test_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint -skip_buffering
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

save_stage 4_cts
