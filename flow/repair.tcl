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

# repair_timing strings chains of single-load buffers on some paths and then fails on them. The chains are
# removed after the first pass, and the second pass only sizes, swaps and clones.
proc repair_setup {} {
  global setup_margin
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint
  set chained [rebuffer_chains]
  puts "Removing [llength $chained] chained repair buffers"
  if {[llength $chained]} { remove_buffers {*}$chained }
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint -skip_buffering
}
