source flow/common.tcl

load_stage 2_5_pdn
routing_layers
set_dont_use $dont_use_cells

# One tie cell for each load, so that ties sit beside the pins that they hold. They are
# added only now, once the macros that many of them hold are in place.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

set options [list -density $place_density]
if {$timing_driven} { lappend options -timing_driven }
global_placement {*}$options

# Repair buffers and ties join the supply nets too
global_connect
save_stage 3_1_global_place
