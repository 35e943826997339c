source flow/common.tcl
source flow/repair.tcl

load_stage 3_2_scan_chains
routing_layers
set_dont_use $dont_use_cells

# ELECTRICAL REPAIR
# repair_design leaves alone the nets that case analysis holds constant, so the test control nets are
# repaired with their case analysis lifted, and it is set back for functional mode afterwards.
set test_ports [get_ports scan_en]
if {$level eq "bfc_top"} { set test_ports [get_ports {scan_en test_mode}] }
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design -slew_margin $place_repair_margin -cap_margin $place_repair_margin -match_cell_footprint
set_case_analysis 0 $test_ports
detailed_placement

# SETUP REPAIR
# Hold waits for the tree.
repair_setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers and ties join the supply nets too
global_connect
save_stage 3_place
