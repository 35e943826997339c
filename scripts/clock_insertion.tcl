set ::env(CORNER) slow
set ::env(MODE) func
set ::env(CLOCKS) propagated
set load_only 1
source scripts/flat_timing.tcl

set max_insertion 5.1
set max_skew 0.7
set port_window {4.4 5.1}

# SINKS
# Every flop and every SRAM clock pin, in the top and through each tile's own tree, less the flops on
# fabric_clk. A flop that no clock reaches stays in, so that it fails. Clock gates are not sinks.
set fabric {}
foreach pin [all_registers -clock fabric_clk -edge_triggered -clock_pins] { dict set fabric [get_full_name $pin] 1 }
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $fabric [get_full_name $pin]]} { dict set sinks [get_full_name $pin] $pin }
}
foreach pin [get_pins -hierarchical */A_CLK] {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
if {![dict size $sinks]} { error "no clock sinks on clk" }

# ARRIVALS
# Each figure is the midpoint of the early and late arrival of the rising edge of clk, propagated, which
# takes out the 5% derates. A floating clock pin still gets an arrival at zero, so only paths of the
# propagated clk count, and a sink that none reaches fails.
proc ns {seconds} { sta::time_sta_ui $seconds }

proc clock_arrival {pin side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} continue
    set time [ns [$path arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} { set found $time }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
sta::worst_slack_cmd min
set latency {}
set missing {}
dict for {name pin} $sinks {
  set early [clock_arrival $pin min]
  set late [clock_arrival $pin max]
  if {$early eq "" || $late eq ""} {
    lappend missing $name
    continue
  }
  dict set latency $name [expr {($early + $late) / 2}]
}

proc group_of {name} {
  if {[regexp {^(u_tile\d)/} $name -> tile]} { set level $tile } else { set level top }
  expr {[string match */A_CLK $name] ? "$level SRAMs" : "$level flops"}
}

# Prints the figures of a group of sinks and returns its sinks sorted by latency, as name and value pairs
proc summary {label names} {
  global latency
  set sorted [lsort -real -index 1 [lmap name $names { list $name [dict get $latency $name] }]]
  set early [lindex $sorted 0 1]
  set late [lindex $sorted end 1]
  puts [format "%-22s %6d sinks  min %6.3f  max %6.3f  skew %6.3f ns" \
    $label [llength $names] $early $late [expr {$late - $early}]]
  return $sorted
}

proc extremes {sorted} {
  foreach item [lrange $sorted 0 2] { puts [format "  early %6.3f ns  %s" [lindex $item 1] [lindex $item 0]] }
  foreach item [lreverse [lrange $sorted end-2 end]] { puts [format "  late  %6.3f ns  %s" [lindex $item 1] [lindex $item 0]] }
}

# FIGURES
set failures 0
puts "Compute clock insertion at the slow corner"
set groups {}
dict for {name value} $latency { dict lappend groups [group_of $name] $name }
foreach group [lsort [dict keys $groups]] { summary $group [dict get $groups $group] }
if {![dict size $latency]} { error "no sink has a clock arrival on clk" }
set sorted [summary all [dict keys $latency]]
extremes $sorted
set early [lindex $sorted 0 1]
set late [lindex $sorted end 1]
if {[llength $missing]} {
  puts "FAIL  [llength $missing] sinks have no clock arrival, first [lindex $missing 0]"
  incr failures
}
if {$late > $max_insertion} {
  puts [format "FAIL  insertion %.3f ns is over %.1f ns" $late $max_insertion]
  incr failures
}
if {$late - $early > $max_skew} {
  puts [format "FAIL  skew %.3f ns is over %.1f ns" [expr {$late - $early}] $max_skew]
  incr failures
}

# PORT REGISTERS
# The first register on each sample input and the last one on each beam output. They have no lower bound
# elsewhere, and a tree built short here breaks hold against the beam beat of a neighbor at full length.
set ports {}
foreach pin [get_fanout -from [get_ports s_axis_*] -endpoints_only -flat] {
  set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
  if {$clock_pin ne "" && [dict exists $latency [get_full_name $clock_pin]]} {
    dict set ports [get_full_name $clock_pin] 1
  }
}
set inputs [dict size $ports]
foreach pin [get_fanin -to [get_ports m_axis_beam_*] -startpoints_only -flat] {
  if {[dict exists $latency [get_full_name $pin]]} { dict set ports [get_full_name $pin] 1 }
}
set outputs [expr {[dict size $ports] - $inputs}]
if {!$inputs || !$outputs} { error "found $inputs sample input and $outputs beam output registers" }
puts "Port registers: $inputs after s_axis_*, $outputs before m_axis_beam_*"
set sorted [summary "port registers" [dict keys $ports]]
extremes $sorted
set early [lindex $sorted 0 1]
set late [lindex $sorted end 1]
lassign $port_window low high
if {$early < $low || $late > $high} {
  puts [format "FAIL  port registers at %.3f to %.3f ns, outside %.1f to %.1f ns" $early $late $low $high]
  incr failures
}

if {$failures} {
  puts "FAIL  compute clock insertion: $failures of its checks missed"
  exit 1
}
puts "PASS  compute clock insertion"
