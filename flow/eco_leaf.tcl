source flow/common.tcl
source flow/eco_procs.tcl

# ECO, LEAF BUFFERS: ONE STEP AHEAD OF THE CLOCK BALANCE
# The tree stage can leave a leaf buffer far from its flops, beside the rest of its gate's tree, and the
# long leaf wire then slows the clock edge at the far flops: three leaf buffers of a flagger engine's
# operand gate stood 240 um from their twelve flops, with 0.196 ns of slew at the slow corner and
# 0.154 ns at the typical one (release-6, over the 150 ps limit at the typical corner, which the flow never
# times). A leaf buffer that drives a flop clock pin with over 0.15 ns of slew at the slow corner moves to
# the centroid of its loads, so that the long wire becomes its input (run top-route-32). The step is
# routed and extracted before the balance, which then measures the moved branches on their parasitics.
set input 6_final
set output 6_0_leaf_move
set slew_limit 0.15
set ::clock_tree_built 1
read_db $build/$input.odb
read_timing {slow fast}
read_constraints
foreach corner {slow fast} { read_spef -corner $corner $build/${input}_$corner.spef }
routing_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
file mkdir $build/reports

# FAR LEAF BUFFERS
sta::worst_slack_cmd max
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set slew [get_property [sta::find_pin [$clock_pin getName]] slew_max]
  if {$slew <= $slew_limit} continue
  set driver [[[$clock_pin getNet] getFirstOutput] getInst]
  puts [format "%s: %.3f ns of clock slew, driven by %s (%s)" [$inst getName] $slew [$driver getName] \
    [[$driver getMaster] getName]]
  dict set leaves [$driver getName] $driver
}

# A clock gate stays where it is, beside the flops that share its enable
set moved {}
dict for {name inst} $leaves {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend moved $inst
  } else {
    puts "$name is not a buffer and stays"
  }
}
puts "Leaf buffers to move: [llength $moved]"
if {[llength $moved] == 0} {
  save_stage $output
  exit
}

remove_fillers
set before [net_pins]
global_route -start_incremental
set placed [cell_places]

foreach inst $moved {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set x 0
  set y 0
  foreach iterm $loads {
    incr x [lindex [$iterm getAvgXY] 1]
    incr y [lindex [$iterm getAvgXY] 2]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  lassign [$inst getLocation] from_x from_y
  $inst setLocation $x $y
  puts [format "%s moves from %.1f %.1f to %.1f %.1f beside its %d loads" [$inst getName] \
    [expr {$from_x / 1000.0}] [expr {$from_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $loads]]
}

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
