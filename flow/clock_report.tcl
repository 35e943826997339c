# Clock arrival at every sink of each clock, by kind: flops, SRAM clock pins and tile clock pins.
# Each arrival is the mean of the early and late latency of the active edge, in ns.
proc clock_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    set master [[$inst cell] name]
    if {[string match RM_IHPSG13_* $master]} {
      set kind sram
    } elseif {$master eq "bfc_tile"} {
      set kind tile
    } else {
      set kind flop
    }
    lappend found [list $kind $pin]
  }
  foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist bfc_tile} port {A_CLK A_CLK clk} {
    foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
      set pin [get_pins [get_full_name $inst]/$port]
      set kind [expr {$master eq "bfc_tile" ? "tile" : "sram"}]
      if {[lsearch -exact -index 1 $found $pin] < 0} { lappend found [list $kind $pin] }
    }
  }
  set arrivals {}
  foreach entry $found {
    lassign $entry kind pin
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      dict for {corner time} $corners {
        dict lappend arrivals [list $clock $corner $kind] [list [expr {$time * 1e9}] [get_full_name $pin]]
      }
    }
  }
  return $arrivals
}

proc clock_report {file} {
  set out [open $file w]
  puts $out [format "%-12s %-6s %-6s %6s %8s %8s %8s  %s" clock corner sinks count min mean max latest]
  set arrivals [clock_arrivals]
  foreach key [lsort [dict keys $arrivals]] {
    lassign $key clock corner kind
    set entries [lsort -real -index 0 [dict get $arrivals $key]]
    set times [lmap entry $entries { lindex $entry 0 }]
    puts $out [format "%-12s %-6s %-6s %6d %8.3f %8.3f %8.3f  %s" $clock $corner $kind [llength $times] \
      [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] \
      [lindex $entries end 1]]
  }
  close $out
  puts [exec cat $file]
}
