source flow/common.tcl
source flow/repair.tcl

set ::clock_tree_built 1
read_db $build/6_final.odb
read_timing {slow fast}
read_constraints
foreach corner {slow fast} { read_spef -corner $corner $build/6_final_$corner.spef }
routing_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
file mkdir $build/reports

# The global-route estimate missed long nets with weak drivers in the field by up to 2 ns and 3.6 ns of
# slew, so slew, setup and hold are repaired once more on the extracted parasitics of the routed level.
puts "Timing before the repair on extracted parasitics"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Each net's pins, with their places and cells, so that the nets whose wires no longer fit can be found
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
    }]
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# REPAIR
remove_fillers
set before [net_pins]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
source flow/clock_balance.tcl
# A few nets ended just over their slew and capacitance limits after the first ECO, so the repair keeps
# a margin here.
repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint
set test_ports [get_ports scan_en]
if {$level eq "bfc_top"} { set test_ports [get_ports {scan_en test_mode}] }
unset_case_analysis $test_ports
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -match_cell_footprint
set_case_analysis 0 $test_ports

# Only new and resized cells move in legalization. Letting the neighbours of 552 hold buffers move too
# sent 4,500 nets back to the router, and some came back with detours several times their length.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of nets whose pins changed, moved or were sized go, and those nets are routed again.
set after [net_pins]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr changed
}
puts "Nets routed again: $changed"
global_route -end_incremental -congestion_report_file $build/reports/5_eco_congestion.rpt
global_connect

filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter 64 -verbose 1

for {set round 0} {$round < 2 && [check_antennas -report_file $build/reports/5_eco_antenna.rpt]} {incr round} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  check_placement -verbose
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
global_connect

save_stage 5_2_eco
