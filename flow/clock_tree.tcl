source flow/common.tcl
source flow/repair.tcl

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
# The tree builder can leave a buffer with more loads than Liberty's fanout limit (a gated root drove 16).
# Such a buffer gets a twin beside it, and the loads on the far side of their spread move to the twin.
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [[$inst findITerm X] getNet]
  set loads [lmap iterm [$output getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads] <= $clock_cluster_size} continue
  set xs [lmap iterm $loads { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $loads { lindex [$iterm getAvgXY] 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide ? 1 : 2}]
  set sorted [lsort -command [list apply {{axis a b} { expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]} }} $axis] $loads]
  set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set name [$inst getName]_twin
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  set twin [odb::dbInst_create $block [$inst getMaster] $name]
  set x 0
  set y 0
  foreach iterm $moved {
    incr x [lindex [$iterm getAvgXY] 1]
    incr y [lindex [$iterm getAvgXY] 2]
    $iterm disconnect
    $iterm connect $net
  }
  $twin setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm X] connect $net
  puts "$name takes [llength $moved] of the [llength $loads] loads of [$inst getName]"
}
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
