# HOLD AT THE LOAD PINS, for the top's ECO
# Each endpoint that misses hold by less than the margin gets a delay cell of its own in front of one load
# pin of its worst hold path: the pin nearest the endpoint whose own setup slack pays for the cell's
# slow-corner delay. The cell sits beside that pin and drives it alone, so it takes no wire of the net it
# came from. In the ECO, repair_timing -hold put one of its shared delay cells on the trunk of a fanout tree,
# where it drove 1 mm of field wire in 1.9 ns (run top-route-14). An endpoint's own pin carries its
# setup-critical paths too, so where those leave too little slack the cell goes further back, on a branch
# that only the short path takes (the ingest's SRAM write data). The cell is the largest delay cell that
# does not overshoot the miss at the fast corner, or a smaller one where setup can't pay for it; an
# endpoint that is still short gets another cell in the next round. Hold is repaired with the test controls
# free, so that the scan shift paths get their delay too. Ports are left alone. Paths that start or end at
# an instance named in the dict $uncertain are repaired to $wide_margin instead of $margin.
# The tree and route stages keep repair_timing -hold: with one cell per endpoint there, 2,500 cells went in
# after the tree, crowded the SRAM pin channels, and the route stage's global route ended with overflow
# that its antenna repair could not route through (runs top-route-19 and -20).
# Rough delays of each cell, fast and slow corner, at the load of one pin, in ns:
set hold_delay_cells {sg13g2_dlygate4sd3_1 {0.28 0.65} sg13g2_dlygate4sd2_1 {0.17 0.40} sg13g2_dlygate4sd1_1 {0.10 0.25}}

# The input pins along a path, from its endpoint back to its first cell, without the launching clock pin
proc path_load_pins {path} {
  set pins {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input" || [sta::sta_to_db_pin $pin] eq "NULL"} continue
    set pins [linsert $pins 0 [get_full_name $pin]]
  }
  return $pins
}

proc endpoint_hold_cells {margin rounds prefix {wide_margin 0.0} {uncertain {}}} {
  global level setup_margin hold_delay_cells
  set test_ports [get_ports scan_en]
  if {$level eq "bfc_top"} { set test_ports [get_ports {scan_en test_mode}] }
  unset_case_analysis $test_ports
  set cells 0
  set skipped {}
  set search [expr {max($margin, $wide_margin)}]
  for {set round 0} {$round < $rounds} {incr round} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 50000 -endpoint_path_count 4 -slack_max $search] {
      set pin [get_property $path endpoint]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        dict set skipped [get_full_name $pin] port
        continue
      }
      set wanted $margin
      set start [sta::sta_to_db_pin [get_property $path startpoint]]
      if {[dict exists $uncertain [[$iterm getInst] getName]] ||
          ($start ne "NULL" && [dict exists $uncertain [[$start getInst] getName]])} {
        set wanted $search
      }
      set need [expr {$wanted - [get_property $path slack]}]
      if {$need <= 0} continue
      set name [get_full_name $pin]
      if {![dict exists $misses $name] || [lindex [dict get $misses $name] 0] < $need} {
        dict set misses $name [list $need [path_load_pins $path]]
      }
    }
    if {![dict size $misses]} break
    set placed 0
    set used {}
    dict for {name miss} $misses {
      lassign $miss need loads
      set chosen ""
      set later 0
      foreach load $loads {
        # A pin that took a cell in this round is judged again in the next
        if {[dict exists $used $load]} {
          set later 1
          break
        }
        set setup_slack [get_property [get_pins $load] slack_max]
        foreach {master delays} $hold_delay_cells {
          lassign $delays fast slow
          if {$setup_slack < $slow + $setup_margin} continue
          set chosen $master
          if {$fast <= $need} break
        }
        if {$chosen ne ""} break
      }
      if {$later} continue
      if {$chosen eq ""} {
        dict set skipped $name setup
        continue
      }
      dict unset skipped $name
      dict set used $load 1
      lassign [[sta::sta_to_db_pin [get_pins $load]] getAvgXY] - x y
      insert_buffer -buffer_cell $chosen -load_pins [get_pins $load] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_$cells -net_name ${prefix}_${cells}_out
      incr cells
      incr placed
    }
    if {!$placed} break
  }
  set_case_analysis 0 $test_ports
  puts "Hold cells: $cells at load pins to a margin of $margin ns ($wide_margin ns on [dict size $uncertain] instances), [dict size $skipped] endpoints left"
  report_worst_slack -min -digits 3
  dict for {name reason} $skipped {
    puts "  hold left at $name: [expr {$reason eq "port" ? "a port" : "no setup slack for a delay cell"}]"
  }
  return $cells
}
