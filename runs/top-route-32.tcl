# The script of run top-route-32 (try 2), kept with its record and not part of the flow: it reads a routed
# top's 7_final, moves each clock leaf buffer that drives a clock pin with over 0.15 ns of slew at the slow
# corner to the centroid of its loads, routes the changed nets again and saves 7_1_split.
# Run from the project's root: LEVEL=bfc_top openroad -exit -no_init -threads 8 runs/top-route-32.tcl
source flow/common.tcl
source flow/eco_procs.tcl
set ::clock_tree_built 1
read_db $build/7_final.odb
read_timing {slow fast}
read_constraints
foreach corner {slow fast} { read_spef -corner $corner $build/7_final_$corner.spef }
routing_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
remove_fillers
set before [net_pins]
global_route -start_incremental
set placed [cell_places]
sta::worst_slack_cmd max
set drivers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set it [$inst findITerm CLK]
  set s [get_property [sta::find_pin [$it getName]] slew_max]
  if {$s > 0.15} { dict set drivers [[[$it getNet] getFirstOutput] getInst] 1 }
}
# A leaf buffer whose loads lie far from it moves to their centroid, so that its long wire is its input's
foreach inst [dict keys $drivers] {
  set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  set x 0; set y 0
  foreach iterm $loads { incr x [lindex [$iterm getAvgXY] 1]; incr y [lindex [$iterm getAvgXY] 2] }
  lassign [$inst getLocation] bx by
  set x [expr {$x / [llength $loads]}]; set y [expr {$y / [llength $loads]}]
  $inst setLocation $x $y
  puts [format "%s moves from %.1f %.1f to %.1f %.1f beside its %d loads" [$inst getName] [expr {$bx/1000.0}] [expr {$by/1000.0}] [expr {$x/1000.0}] [expr {$y/1000.0}] [llength $loads]]
}
legalize_changed $placed
check_placement -verbose
puts "Nets routed again: [destroy_changed_wires $before]"
global_route -end_incremental -congestion_report_file $build/reports/7_1_split_congestion.rpt
global_connect
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/reports/7_1_split_drc.rpt -droute_end_iter 64 -verbose 1
global_connect
save_stage 7_1_split
