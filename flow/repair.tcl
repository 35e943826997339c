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

# HOLD AT THE ENDPOINTS
# Each endpoint that misses hold by less than the margin gets a delay cell of its own beside its pin, where
# its own setup slack pays for the cell's slow-corner delay. repair_timing -hold shares its delay cells
# between endpoints, and on the top it put them on the trunks of fanout trees, where a delay cell then drove
# a field-length wire (1.5 to 1.9 ns on the worst setup paths of runs top-route-14 and release-1). The cell
# is the smallest delay cell that covers the miss at the fast corner, or a smaller one where setup can't pay
# for it; an endpoint that is still short is followed by another cell in the next round. Hold is repaired
# with the test controls free, so that the scan shift paths get their delay too. Ports are left alone.
# Rough delays of each cell, fast and slow corner, at the loads of one pin, in ns:
set hold_delay_cells {sg13g2_dlygate4sd3_1 {0.28 0.65} sg13g2_dlygate4sd2_1 {0.17 0.40} sg13g2_dlygate4sd1_1 {0.10 0.25}}

proc endpoint_hold_cells {margin rounds prefix} {
  global level setup_margin hold_delay_cells
  set test_ports [get_ports scan_en]
  if {$level eq "bfc_top"} { set test_ports [get_ports {scan_en test_mode}] }
  unset_case_analysis $test_ports
  set cells 0
  set skipped {}
  for {set round 0} {$round < $rounds} {incr round} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        dict set skipped [get_full_name $pin] port
        continue
      }
      dict set misses [get_full_name $pin] [list $iterm [get_property $path slack]]
    }
    if {![dict size $misses]} break
    dict for {name miss} $misses {
      lassign $miss iterm slack
      set need [expr {$margin - $slack}]
      set setup_slack [get_property [get_pins $name] slack_max]
      set chosen ""
      foreach {master delays} $hold_delay_cells {
        lassign $delays fast slow
        if {$setup_slack < $slow + $setup_margin} continue
        set chosen $master
        if {$fast <= $need} break
      }
      if {$chosen eq ""} {
        dict set skipped $name setup
        continue
      }
      dict unset skipped $name
      lassign [$iterm getAvgXY] - x y
      insert_buffer -buffer_cell $chosen -load_pins [get_pins $name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_$cells -net_name ${prefix}_${cells}_out
      incr cells
    }
  }
  set_case_analysis 0 $test_ports
  puts "Hold cells: $cells at endpoints to a margin of $margin ns, [dict size $skipped] endpoints left"
  report_worst_slack -min -digits 3
  dict for {name reason} $skipped {
    puts "  hold left at $name: [expr {$reason eq "port" ? "a port" : "no setup slack for a delay cell"}]"
  }
  return $cells
}
