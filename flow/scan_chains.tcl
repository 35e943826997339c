source flow/common.tcl

load_stage 3_1_global_place
set block [ord::get_db_block]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm ""
    foreach name {A CLK} {
      set next [$inst findITerm $name]
      if {$next ne "NULL"} { set iterm $next; break }
    }
    if {$iterm eq ""} { return "" }
  }
  return ""
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Input port behind a net, through buffers
proc input_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# MOORE CURVE
# A closed space-filling curve: flops taken in its order lie next to each other, and the loop can be cut
# at whichever link lies closest to the scan ports, so that both ends of a chain are near its pins.
proc hilbert {side x y} {
  set d 0
  for {set s [expr {$side / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

proc moore {order x y} {
  set s [expr {1 << ($order - 1)}]
  if {$x < $s && $y < $s} {
    set quadrant 0; set u $y; set v [expr {$s - 1 - $x}]
  } elseif {$x < $s} {
    set quadrant 1; set u [expr {$y - $s}]; set v [expr {$s - 1 - $x}]
  } elseif {$y >= $s} {
    set quadrant 2; set u [expr {2 * $s - 1 - $y}]; set v [expr {$x - $s}]
  } else {
    set quadrant 3; set u [expr {$s - 1 - $y}]; set v [expr {$x - $s}]
  }
  expr {$quadrant * $s * $s + [hilbert $s $u $v]}
}

# Flops in chain order, from the one nearest the scan input to the one nearest the scan output
proc chain_order {flops in_point out_point} {
  set order 9
  set side [expr {1 << $order}]
  set points [lmap inst $flops { center $inst }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x0 + 1.0}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y0 + 1.0}]
  set keyed {}
  foreach inst $flops point $points {
    lassign $point x y
    set gx [expr {int(($x - $x0) / $width * $side)}]
    set gy [expr {int(($y - $y0) / $height * $side)}]
    lappend keyed [list [moore $order $gx $gy] $x $inst $point]
  }
  set loop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set count [llength $loop]
  set best ""
  for {set i 0} {$i < $count} {incr i} {
    set here [lindex $loop $i 3]
    set next [lindex $loop [expr {($i + 1) % $count}] 3]
    set forward [expr {[distance $in_point $next] + [distance $here $out_point]}]
    set backward [expr {[distance $in_point $here] + [distance $next $out_point]}]
    if {$best eq "" || $forward < [lindex $best 0]} { set best [list $forward $i 1] }
    if {$backward < [lindex $best 0]} { set best [list $backward $i 0] }
  }
  lassign $best cost cut forward
  set insts [lmap entry $loop { lindex $entry 2 }]
  if {$forward} {
    return [concat [lrange $insts [expr {$cut + 1}] end] [lrange $insts 0 $cut]]
  }
  return [concat [lreverse [lrange $insts 0 $cut]] [lreverse [lrange $insts [expr {$cut + 1}] end]]]
}

# The tie cell that holds an output port low in the RTL is dropped, and the port joins the chain's last net.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
  }
  $bterm connect $net
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Joins the flops from the input port's net to the output port and returns the net after the last flop
proc stitch {flops in_net} {
  set net $in_net
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set net [q_net $inst]
  }
  return $net
}

# SCAN FLOPS BY CLOCK
set scan_enable [port_net scan_en]
set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  [$inst findITerm SCE] connect $scan_enable
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} { error "no clock port behind [$inst getName]" }
  dict lappend domains $clock $inst
}
dict for {clock flops} $domains { puts "Scan: [llength $flops] flops on $clock" }

proc pin_point {name} { center [[ord::get_db_block] findBTerm $name] }

# CHAINS
# {name input output tile flops}
set chains {}
if {$level eq "bfc_tile"} {
  if {[dict keys $domains] ne "clk"} { error "the tile has flops on [dict keys $domains]" }
  set flops [chain_order [dict get $domains clk] [pin_point scan_in] [pin_point scan_out]]
  drive_port scan_out [stitch $flops [port_net scan_in]]
  lappend chains [list 0 scan_in scan_out {} $flops]
} else {
  # Chains 0 to 3 are the tiles' own: the top port feeds the tile and the tile feeds the next top port.
  for {set k 0} {$k < 4} {incr k} {
    set tile [$block findInst u_tile$k]
    if {[input_port [[$tile findITerm scan_in] getNet]] ne "scan_in\[$k\]"} { error "scan_in\[$k\] does not reach u_tile$k" }
    set tile_out [[$tile findITerm scan_out] getNet]
    if {$tile_out eq "NULL"} {
      set tile_out [odb::dbNet_create $block "u_tile${k}_scan_out"]
      [$tile findITerm scan_out] connect $tile_out
    }
    drive_port "scan_out\[$k\]" $tile_out
    lappend chains [list $k "scan_in\[$k\]" "scan_out\[$k\]" u_tile$k {}]
  }

  # Chains 4 and 5 split the top's compute flops into a north and a south half of equal length.
  set by_height [lsort -integer -index 0 [lmap inst [dict get $domains clk] { list [lindex [center $inst] 1] $inst }]]
  set half [expr {[llength $by_height] / 2}]
  set south [lmap entry [lrange $by_height 0 [expr {$half - 1}]] { lindex $entry 1 }]
  set north [lmap entry [lrange $by_height $half end] { lindex $entry 1 }]
  foreach k {4 5} flops [list $north $south] {
    set flops [chain_order $flops [pin_point "scan_in\[$k\]"] [pin_point "scan_out\[$k\]"]]
    drive_port "scan_out\[$k\]" [stitch $flops [port_net "scan_in\[$k\]"]]
    lappend chains [list $k "scan_in\[$k\]" "scan_out\[$k\]" {} $flops]
  }

  set flops [chain_order [dict get $domains fabric_clk] [pin_point scan_in_fabric] [pin_point scan_out_fabric]]
  drive_port scan_out_fabric [stitch $flops [port_net scan_in_fabric]]
  lappend chains [list fabric scan_in_fabric scan_out_fabric {} $flops]
}

# PORT BUFFERS
# Every port meets a buffer. The test controls are buffered with their case analysis lifted, since
# buffer_ports skips constant inputs.
set test_ports [get_ports scan_en]
if {$level eq "bfc_top"} { set test_ports [get_ports {scan_en test_mode}] }
unset_case_analysis $test_ports
buffer_ports -inputs -outputs
set_case_analysis 0 $test_ports

# REPORT
file mkdir $build/reports
set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-6s %-16s %-16s %-8s %s" chain input output length through]
foreach chain $chains {
  lassign $chain name input output tile flops
  set length [expr {[llength $flops] ? [llength $flops] : "tile"}]
  puts $report [format "%-6s %-16s %-16s %-8s %s" $name $input $output $length [expr {$tile eq "" ? "own flops" : $tile}]]
}
foreach chain $chains {
  lassign $chain name input output tile flops
  puts $report "\nchain $name"
  puts $report "  $input"
  if {$tile ne ""} { puts $report "  $tile/scan_in ... $tile/scan_out" }
  foreach inst $flops { puts $report "  [$inst getName]" }
  puts $report "  $output"
}
close $report

save_stage 3_2_scan_chains
