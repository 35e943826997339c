source flow/common.tcl

load_stage 3_2_scan_chains
routing_layers
set_dont_use $dont_use_cells

# Buffers that repair_timing strung in chains: each named rebuffer*, with one load, next to another one
proc rebuffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm getInst
    }]
    set drivers [lmap iterm [[[$inst findITerm A] getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      $iterm getInst
    }]
    if {[llength $loads] != 1} continue
    if {[string match rebuffer* [[lindex $loads 0] getName]] || [string match rebuffer* [[lindex $drivers 0] getName]]} {
      lappend chained [$inst getName]
    }
  }
  return $chained
}

# ELECTRICAL REPAIR
# repair_design leaves alone the nets that case analysis holds constant, so the test control nets are
# repaired with their case analysis lifted, and it is set back for functional mode afterwards.
set test_ports [get_ports scan_en]
if {$level eq "bfc_top"} { set test_ports [get_ports {scan_en test_mode}] }
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design -match_cell_footprint
set_case_analysis 0 $test_ports
detailed_placement

# SETUP REPAIR
# repair_timing strings chains of single-load buffers on some paths and then fails on them. The chains are
# removed after the first pass, and the second pass only sizes, swaps and clones. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -match_cell_footprint
set chained [rebuffer_chains]
puts "Removing [llength $chained] chained repair buffers"
if {[llength $chained]} { remove_buffers {*}$chained }
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -match_cell_footprint -skip_buffering

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers and ties join the supply nets too
global_connect
save_stage 3_place
