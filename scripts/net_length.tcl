proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

set odb [setting ODB build/bfc_top/7_final.odb]
if {![file isfile $odb]} { error "missing $odb" }
set max_ratio 1.3
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Spine net lengths in $odb"

# ROUTED
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr routed }
}
if {!$routed} {
  puts "FAIL  $odb is not routed: no signal net has detailed wires"
  exit 1
}

# CELLS
proc master_of {iterm} { [[$iterm getInst] getMaster] getName }
proc is_register {iterm} { string match sg13g2_*df* [master_of $iterm] }
proc is_buffer {iterm} { regexp {^sg13g2_(buf|inv|dlygate)} [master_of $iterm] }
proc is_diode {iterm} { string match sg13g2_antenna* [master_of $iterm] }

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return $iterm } }
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
}

# WIRE GRAPH
# Nodes are "layer x y" at every point of the net's wire, split wherever a point of the same layer lies
# inside a segment, because a branch may end on another path without a junction.
proc wire_graph {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set segments {}
  set vias {}
  set points {}
  set branches [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  set layer ""
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode in $branches} {
      set layer [[$decoder getLayer] getName]
      set last [dict get $points [$decoder getJunctionValue]]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} { lappend segments [list $layer {*}$last {*}$point] }
      set last $point
      dict set points [$decoder getJunctionId] $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      set other [expr {$layer eq $bottom ? $top : $bottom}]
      lappend vias [list $layer $other {*}$last]
      set layer $other
      dict set points [$decoder getJunctionId] $last
    }
  }

  set nodes {}
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    dict lappend nodes $layer [list $x1 $y1] [list $x2 $y2]
  }
  foreach via $vias {
    lassign $via below above x y
    dict lappend nodes $below [list $x $y]
    dict lappend nodes $above [list $x $y]
  }
  set graph {}
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    set on {}
    foreach point [lsort -unique [dict get $nodes $layer]] {
      lassign $point x y
      if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
        lappend on [list [expr {abs($x - $x1) + abs($y - $y1)}] $x $y]
      }
    }
    set previous ""
    foreach point [lsort -integer -index 0 $on] {
      lassign $point offset x y
      if {$previous ne ""} {
        lassign $previous offset0 x0 y0
        dict lappend graph "$layer $x0 $y0" [list "$layer $x $y" [expr {$offset - $offset0}]]
        dict lappend graph "$layer $x $y" [list "$layer $x0 $y0" [expr {$offset - $offset0}]]
      }
      set previous $point
    }
  }
  foreach via $vias {
    lassign $via below above x y
    dict lappend graph "$below $x $y" [list "$above $x $y" 0]
    dict lappend graph "$above $x $y" [list "$below $x $y" 0]
  }

  # The router may enter a pin at one point and leave it at another, so the points inside each pin are
  # joined across it.
  foreach iterm [$net getITerms] {
    set inside [nodes_in $graph $iterm]
    foreach from $inside {
      foreach to $inside {
        if {$from eq $to} continue
        lassign $from - x1 y1
        lassign $to - x2 y2
        dict lappend graph $from [list $to [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
      }
    }
  }
  return $graph
}

proc nodes_in {graph iterm} {
  set box [$iterm getBBox]
  set found {}
  foreach node [dict keys $graph] {
    lassign $node layer x y
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { lappend found $node }
  }
  return $found
}

# Routed length along the net's wire from where it leaves the driver's pin to where it meets the sink's
# pin, in database units, with those two points, or "" when the wire doesn't join the pins. A loop in a
# route can only make a sink look farther.
proc routed_length {net driver sink} {
  global graphs
  if {[$net getWire] eq "NULL"} { return "" }
  if {![info exists graphs($net)]} { set graphs($net) [wire_graph $net] }
  set graph $graphs($net)
  set distance {}
  set origin {}
  set queue {}
  foreach node [nodes_in $graph $driver] {
    dict set distance $node 0
    dict set origin $node $node
    lappend queue $node
  }
  while {[llength $queue]} {
    set queue [lassign $queue node]
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      if {[dict exists $distance $next]} continue
      dict set distance $next [expr {[dict get $distance $node] + $length}]
      dict set origin $next [dict get $origin $node]
      lappend queue $next
    }
  }
  set best ""
  foreach node [nodes_in $graph $sink] {
    if {![dict exists $distance $node]} continue
    if {$best eq "" || [dict get $distance $node] < [lindex $best 0]} {
      set best [list [dict get $distance $node] [lrange [dict get $origin $node] 1 2] [lrange $node 1 2]]
    }
  }
  return $best
}

# CONNECTIONS
# Each connection runs from a spine register to a tile input pin, or from a tile output pin to each cell
# that it feeds. Buffers and inverters that repair put in between are part of it: its routed length is
# the sum over its nets, and its Manhattan length runs from end to end.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bfc_tile"} { lappend tiles [$inst getName] }
}
set tiles [lsort $tiles]
if {$tiles ne {u_tile0 u_tile1 u_tile2 u_tile3}} { error "expected u_tile0 to u_tile3, found $tiles" }

set connections {}
set failures 0
foreach name $tiles {
  foreach pin [[$block findInst $name] getITerms] {
    if {![regexp {^(feed_|weight_|drain_|pbeam_)} [[$pin getMTerm] getName]]} continue
    if {[$pin getNet] eq "NULL"} {
      puts "FAIL  $name/[[$pin getMTerm] getName] is not connected"
      incr failures
      continue
    }
    if {[$pin isInputSignal]} {
      set stages {}
      set sink $pin
      while {1} {
        set driver [driver_of [$sink getNet]]
        if {$driver eq ""} break
        set stages [linsert $stages 0 [list [$sink getNet] $driver $sink]]
        if {![is_buffer $driver]} break
        set sink [single_input [$driver getInst]]
      }
      if {$driver eq "" || ![is_register $driver]} {
        puts "FAIL  $name/[[$pin getMTerm] getName] is not driven by a register"
        incr failures
        continue
      }
      lappend connections $stages
    } else {
      set open [list [list $pin {}]]
      while {[llength $open]} {
        set open [lassign $open item]
        lassign $item driver stages
        foreach load [[$driver getNet] getITerms] {
          if {![$load isInputSignal] || [is_diode $load]} continue
          set path [concat $stages [list [list [$driver getNet] $driver $load]]]
          if {[is_buffer $load]} {
            lappend open [list [single_output [$load getInst]] $path]
          } else {
            lappend connections $path
          }
        }
      }
    }
  }
}

# LENGTHS
proc label {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc group_of {pin} {
  switch -regexp -- $pin {
    {^(feed_data|feed_valid|feed_first)} { return feed }
    {^weight_} { return weight }
    {^(drain_valid|drain_index)} { return "drain request" }
    default { return return }
  }
}

# The Manhattan length runs between the points where the wire leaves the first driver and meets the last
# sink, so that the size of a pin counts on neither side.
set results {}
foreach stages $connections {
  set start [lindex $stages 0 1]
  set end [lindex $stages end 2]
  set tile_pin [expr {[string match u_tile* [[$start getInst] getName]] ? $start : $end}]
  set group [group_of [[$tile_pin getMTerm] getName]]
  set routed 0
  set points {}
  foreach stage $stages {
    lassign $stage net driver sink
    set found [routed_length $net $driver $sink]
    if {$found eq ""} break
    set routed [expr {$routed + [lindex $found 0]}]
    lappend points {*}[lrange $found 1 2]
  }
  if {$found eq "" && [$net getWire] eq "NULL"} {
    puts "FAIL  [label $start] -> [label $end]: [$net getName] is not routed"
    incr failures
    continue
  }
  if {$found eq ""} {
    puts "FAIL  [label $start] -> [label $end]: the wire of [$net getName] does not join\
      [label $driver] and [label $sink]"
    incr failures
    continue
  }
  lassign [lindex $points 0] x1 y1
  lassign [lindex $points end] x2 y2
  set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  set ratio [expr {$routed / double(max($distance, 1))}]
  lappend results [list $ratio [expr {double($routed) / $dbu}] [expr {double($distance) / $dbu}] $group \
    "[label $start] -> [label $end]" [expr {[llength $stages] - 1}]]
}
if {![llength $results]} {
  puts "FAIL  no spine connection found"
  exit 1
}

# REPORT
set results [lsort -real -decreasing -index 0 $results]
foreach group {feed weight "drain request" return} {
  set members [lsearch -all -inline -index 3 $results $group]
  if {![llength $members]} {
    puts "FAIL  no $group connection found"
    incr failures
    continue
  }
  lassign [lindex $members 0] ratio routed distance - where
  puts [format "%-14s %5d connections  worst %.3f (%.1f um routed, %.1f um Manhattan) %s" \
    $group [llength $members] $ratio $routed $distance $where]
}
set over {}
foreach result $results {
  if {[lindex $result 0] > $max_ratio} { lappend over $result }
}
foreach result [lrange $over 0 19] {
  lassign $result ratio routed distance group where buffers
  puts [format "FAIL  %.3f  %.1f um routed, %.1f um Manhattan, %d buffers  %s" \
    $ratio $routed $distance $buffers $where]
}
incr failures [llength $over]

if {$failures} {
  puts "FAIL  spine net length: [llength $over] of [llength $results] connections over $max_ratio,\
    $failures misses in all"
  exit 1
}
puts "PASS  spine net length: [llength $results] connections within $max_ratio"
