source flow/common.tcl

if {[info exists ::env(ODB)]} {
  set odb $::env(ODB)
} else {
  set odb $build/3_place.odb
}
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "Checking $odb against the floorplan and scan targets of $level"

set failures 0
proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc um {dbu} { ord::dbu_to_microns $dbu }

proc limit {key} {
  global level
  set text [read [open signoff/$level.limits.toml]]
  if {![regexp "\n$key *= *\"(\[^\"\]+)\"" $text -> value]} { error "no $key in signoff/$level.limits.toml" }
  return $value
}

proc std_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} { lappend cells $inst }
  }
  return $cells
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# UTILIZATION
# Logic and flops only: buffers, ties and everything that repair added are left out, which gives the
# utilization that the floorplan started from.
if {$level eq "bfc_tile"} {
  set area 0.0
  foreach inst [std_cells] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(buf|tie|dlygate|fill|decap|antenna)} [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$area / $core_area}]
  check utilization [expr {abs($utilization - $tile_utilization) <= 0.01}] \
    [format "%.3f of the core is logic and flops, the start target is %.2f" $utilization $tile_utilization]
  set aspect [expr {[um [$core dx]] / [um [$core dy]]}]
  check square_core [expr {abs($aspect - 1.0) <= 0.02}] [format "core %.1f x %.1f um" [um [$core dx]] [um [$core dy]]]
} else {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  check outline [expr {abs($aspect - $die_aspect) <= 0.005}] \
    [format "die %.2f x %.2f um, %.4f:1 against %.1f:1" [um [$die dx]] [um [$die dy]] $aspect $die_aspect]
}

# PINS
# The tile has every pin on its south edge. The top has its samples, compute clock, reset and compute scan
# on the west edge and its beams, visibilities, fabric clock, reset and scan on the east edge, both within
# the spine.
set west_ports {clk rst_n s_axis_* scan_en test_mode scan_in* scan_out*}
set east_ports {fabric_clk fabric_rst_n m_axis_beam_* m_axis_vis_* scan_in_fabric scan_out_fabric}
set misplaced {}
set count 0
if {$level eq "bfc_top"} {
  set tiles [macro_insts bfc_tile]
  set edges {}
  foreach inst $tiles { lappend edges [[$inst getBBox] yMin] [[$inst getBBox] yMax] }
  set edges [lsort -integer $edges]
  set spine_bottom [lindex $edges 3]
  set spine_top [lindex $edges 4]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr count
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} { lappend misplaced "$name (no pin)"; continue }
  set box [$bterm getBBox]
  if {$level eq "bfc_tile"} {
    set ok [expr {[$box yMin] == [$die yMin]}]
  } else {
    set east 0
    foreach pattern $east_ports { if {[string match $pattern $name]} { set east 1 } }
    set west 0
    foreach pattern $west_ports { if {[string match $pattern $name]} { set west 1 } }
    set within [expr {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
    if {$east} {
      set ok [expr {[$box xMax] == [$die xMax] && $within}]
    } elseif {$west} {
      set ok [expr {[$box xMin] == [$die xMin] && $within}]
    } else {
      set ok 0
    }
  }
  if {!$ok} { lappend misplaced [format "%s at (%.2f, %.2f)" $name [um [$box xMin]] [um [$box yMin]]] }
}
check pin_sides [expr {[llength $misplaced] == 0}] \
  "[expr {$count - [llength $misplaced]}] of $count pins on their edge[expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 9]" : ""}]"

# MACROS
if {$level eq "bfc_top"} {
  set srams [concat [macro_insts RM_IHPSG13_1P_64x64_*] [macro_insts RM_IHPSG13_1P_256x64_*]]
  check sram_count [expr {[llength $srams] == 13}] "[llength $srams] SRAMs"

  # Tiles: north row R0, south row MX, so that all pins face the spine
  set expected {u_tile0 R0 north u_tile1 R0 north u_tile2 MX south u_tile3 MX south}
  foreach {name orient row} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { check tile_$name 0 "missing"; continue }
    set box [$inst getBBox]
    set in_row [expr {$row eq "north" ? [$box yMin] >= $spine_top : [$box yMax] <= $spine_bottom}]
    check tile_$name [expr {[$inst getOrient] eq $orient && $in_row}] "[$inst getOrient] in the $row row"
  }
  set channels {}
  foreach {west east} {u_tile0 u_tile1 u_tile2 u_tile3} {
    lappend channels [um [expr {[[[$block findInst $east] getBBox] xMin] - [[[$block findInst $west] getBBox] xMax]}]]
  }
  check tile_channel [expr {[tcl::mathfunc::max {*}$channels] <= $tile_channel}] "channels of $channels um, at most $tile_channel um"

  # SRAMs: one column in facing pairs. An R0 SRAM (pins south) has an MX SRAM (pins north) below it,
  # except the weight SRAM, whose pins face down into the spine.
  set column [lsort -integer -decreasing -index 0 [lmap inst $srams { list [[$inst getBBox] yMin] $inst }]]
  set faults {}
  set x [[[lindex $column 0 1] getBBox] xMin]
  for {set i 0} {$i < [llength $column]} {incr i} {
    set inst [lindex $column $i 1]
    set box [$inst getBBox]
    if {[$box xMin] != $x} { lappend faults "[$inst getName] out of the column" }
    if {[string match *weight* [$inst getName]]} {
      if {[$inst getOrient] ne "R0" || [$box yMin] != $spine_top} { lappend faults "weight SRAM [$inst getOrient] not on the spine" }
      continue
    }
    if {[$inst getOrient] eq "R0"} {
      set below [lindex $column [expr {$i + 1}] 1]
      if {$below eq "" || [$below getOrient] ne "MX"} { lappend faults "[$inst getName] faces no MX SRAM" }
    } elseif {[$inst getOrient] eq "MX"} {
      set above [lindex $column [expr {$i - 1}] 1]
      if {$above eq "" || [$above getOrient] ne "R0" || [string match *weight* [$above getName]]} {
        lappend faults "[$inst getName] faces no R0 SRAM"
      }
    } else {
      lappend faults "[$inst getName] in [$inst getOrient]"
    }
  }
  check sram_column [expr {[llength $faults] == 0}] [expr {[llength $faults] ? $faults : "13 SRAMs in facing pairs, weight SRAM on the spine"}]

  # Keep-outs: no cell within the halo of an SRAM or a tile, none in the channel between the tile columns
  set halo [ord::microns_to_dbu $sram_halo]
  set intruders {}
  set boxes {}
  foreach inst [concat $srams $tiles] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach {west east} {u_tile0 u_tile1 u_tile2 u_tile3} {
    set w [[$block findInst $west] getBBox]
    lappend boxes [list [$w xMax] [$w yMin] [[[$block findInst $east] getBBox] xMin] [$w yMax]]
  }
  foreach inst [std_cells] {
    if {![$inst isPlaced]} continue
    foreach box $boxes {
      if {[overlaps [$inst getBBox] {*}$box]} { lappend intruders [$inst getName]; break }
    }
  }
  check keep_outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells in macro halos or the tile channel[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

  # No vertical signal layer crosses an SRAM: its view blocks Metal2 and Metal4 but for gaps narrower
  # than a track, and TopMetal1 lies above the top's routing layers.
  foreach master_name {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    set master [[ord::get_db] findMaster $master_name]
    foreach layer_name {Metal2 Metal4} {
      set layer [$tech findLayer $layer_name]
      set y [expr {[$master getHeight] / 2}]
      set spans {}
      foreach obs [$master getObstructions] {
        if {[$obs getTechLayer] eq $layer && [$obs yMin] <= $y && [$obs yMax] >= $y} { lappend spans [list [$obs xMin] [$obs xMax]] }
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] {
            if {[$geometry getTechLayer] eq $layer && [$geometry yMin] <= $y && [$geometry yMax] >= $y} {
              lappend spans [list [$geometry xMin] [$geometry xMax]]
            }
          }
        }
      }
      set reach 0
      set widest 0
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span x1 x2
        if {$x1 > $reach} { set widest [expr {max($widest, $x1 - $reach)}] }
        set reach [expr {max($reach, $x2)}]
      }
      set widest [expr {max($widest, [$master getWidth] - $reach)}]
      set track [expr {[$layer getWidth] + 2 * [$layer getSpacing]}]
      check crossing_${master_name}_$layer_name [expr {$widest < $track}] \
        [format "widest free gap %.3f um against %.3f um for one wire" [um $widest] [um $track]]
    }
  }
}

# ROUTING LAYERS
set top_layer [limit top_layer]
set top_supply_layer [limit top_supply_layer]
set highest [lindex [split $signal_layers -] end]
check signal_layers [expr {$highest eq $top_layer}] "the flow routes $signal_layers, the limit is $top_layer"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above [$bterm getName] }
    }
  }
}
check pin_layers [expr {[llength $above] == 0}] "[llength $above] signal pins above $top_layer"
set supply_layers {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check supply_pins [expr {$supply_layers eq $top_supply_layer}] "supply pins on $supply_layers, the limit is $top_supply_layer"
set high {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_supply_layer] getRoutingLevel]} {
        lappend high [[$box getTechLayer] getName]
      }
    }
  }
}
check supply_layers [expr {[llength $high] == 0}] "[llength $high] grid shapes above $top_supply_layer"

# SCAN
# Every flop is a scan flop except the first stage of a synchronizer, which must stay plain.
set plain {}
set first_scan {}
set scan 0
foreach inst [std_cells] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master]} continue
  set first 0
  foreach pattern $sync_first_stages { if {[string match $pattern [$inst getName]]} { set first 1 } }
  if {[string match sg13g2_sdf* $master]} {
    incr scan
    if {$first} { lappend first_scan [$inst getName] }
  } elseif {!$first} {
    lappend plain [$inst getName]
  }
}
check scan_flops [expr {[llength $plain] == 0 && $scan > 0}] \
  "$scan scan flops, [llength $plain] plain flops outside synchronizers[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"
check synchronizer_stages [expr {[llength $first_scan] == 0}] \
  "[llength $first_scan] synchronizer first stages made scan flops[expr {[llength $first_scan] ? ": [lrange $first_scan 0 4]" : ""}]"

# Chains, once stitched: each scan data input is driven, and no chain mixes the clock domains.
proc clock_root {iterm} {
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
set stitched 0
set mixed {}
foreach inst [std_cells] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} continue
  incr stitched
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal] && [string match sg13g2_sdf* [[[$candidate getInst] getMaster] getName]]} {
      set here [clock_root [$inst findITerm CLK]]
      set there [clock_root [[$candidate getInst] findITerm CLK]]
      if {$here ne $there} { lappend mixed "[[$candidate getInst] getName] ($there) to [$inst getName] ($here)" }
    }
  }
}
if {$stitched} {
  check chains [expr {$stitched == $scan && [llength $mixed] == 0}] \
    "$stitched of $scan scan inputs stitched, [llength $mixed] links between clock domains[expr {[llength $mixed] ? ": [lrange $mixed 0 2]" : ""}]"
} else {
  puts "NOTE  chains: no scan chain is stitched yet, so chains are not checked"
}

if {$failures} {
  puts "$failures check(s) failed"
  exit 1
}
puts "All checks passed"
