source flow/common.tcl
source flow/repair.tcl

set ::clock_tree_built 1
# The top's tree was balanced once more on a global route of its own
load_stage [expr {$level eq "bfc_top" ? "5_0_clock" : "4_cts"}] {slow fast}
routing_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
file mkdir $build/reports

# TILE PIN ANTENNAS
# The tile's abstract has no antenna values, so check_antennas can't see a long top-level wire into a tile
# input or a gate that a tile output drives. Each gets a diode beside it.
if {$level eq "bfc_top"} {
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  set guarded {}
  foreach tile [macro_insts bfc_tile] {
    foreach iterm [$tile getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "clk"} continue
      if {[$iterm isInputSignal]} {
        lappend guarded $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { lappend guarded $load }
        }
      }
    }
  }
  set count 0
  foreach iterm $guarded {
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "tile_antenna_$count"]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr count
  }
  puts "Tile pin antennas: $count diodes"

  # The chip's wire to an input port is unknown here, and the abstract carries no antenna figures, so each
  # input port gets a diode beside its pin as well.
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} continue
    set box [$bterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "port_antenna_$count"]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr count
  }
  puts "Input port antennas: $count diodes"
  global_connect
  detailed_placement
  check_placement -verbose
}

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/5_global_route_congestion.rpt -congestion_iterations 100 -verbose
write_guides $build/5_global_route.guide

# FIELD CHANNELS
# Vertical wires in the field pass the SRAMs only in the west band and in the gap beside the tiles. For
# each SRAM, the nets whose Metal2 or Metal4 guides cross its middle in either channel, against the
# tracks that the channel has on those two layers. A guide covers whole routing cells, so a net in a cell
# that straddles the channel's edge counts too.
if {$level eq "bfc_top"} {
  set plan [top_plan]
  set tech [[ord::get_db] getTech]
  set field_srams [concat [macro_insts RM_IHPSG13_1P_64x64_*] [macro_insts RM_IHPSG13_1P_256x64_*]]
  set sram_box [[lindex $field_srams 0] getBBox]
  set channels [list band [[$block getCoreArea] xMin] [$sram_box xMin] \
    gap [$sram_box xMax] [ord::microns_to_dbu [dict get $plan west_column]]]
  set vertical [list [$tech findLayer Metal2] [$tech findLayer Metal4]]
  set crossing {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ni $vertical} continue
      set box [$guide getBox]
      foreach sram $field_srams {
        set middle [expr {([[$sram getBBox] yMin] + [[$sram getBBox] yMax]) / 2}]
        if {[$box yMin] > $middle || [$box yMax] < $middle} continue
        foreach {channel x1 x2} $channels {
          if {[$box xMax] > $x1 && [$box xMin] < $x2} { dict set crossing [$sram getName] $channel [$net getName] 1 }
        }
      }
    }
  }
  set report [open $build/reports/5_field_channels.txt w]
  puts $report [format "%-36s %-5s %6s %7s %6s" sram channel nets tracks use]
  foreach sram $field_srams {
    foreach {channel x1 x2} $channels {
      set nets [expr {[dict exists $crossing [$sram getName] $channel] ? [dict size [dict get $crossing [$sram getName] $channel]] : 0}]
      set tracks [expr {2 * int(($x2 - $x1) / [ord::microns_to_dbu 0.48])}]
      puts $report [format "%-36s %-5s %6d %7d %5.0f%%" [$sram getName] $channel $nets $tracks [expr {100.0 * $nets / $tracks}]]
    }
  }
  close $report
  puts [exec cat $build/reports/5_field_channels.txt]
}

# REPAIR AT GLOBAL ROUTE
# The placement estimate of the wires misses about 0.8 ns on the tile's longest paths, so setup and hold
# are repaired again from the global routes, and the moved cells are routed again.
estimate_parasitics -global_routing
puts "Timing at global route"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
# Long nets whose slew the placement estimate passed are buffered first, with margin, since the
# extracted wires of the routed top came out slower still.
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin -match_cell_footprint
# The chains of repair buffers are not removed here: remove_buffers on a globally routed design crashed
# OpenROAD (signal 11 in GlobalRouter::removeNet), so the second pass only sizes, swaps and clones.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint -skip_buffering
set test_ports [get_ports scan_en]
if {$level eq "bfc_top"} { set test_ports [get_ports {scan_en test_mode}] }
unset_case_analysis $test_ports
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -match_cell_footprint
set_case_analysis 0 $test_ports
# The top's repair moves enough cells in legalization (up to 190 um) that an incremental global route
# of the moved nets ran on one thread for over 40 minutes, so the top is routed globally again as a whole.
# Its congestion iterations run on one thread too, and 100 of them had not ended after 15 minutes, so
# they stop at 20 and the detailed router takes any overflow that is left.
if {$level eq "bfc_top"} {
  detailed_placement
  global_route -congestion_report_file $build/reports/5_global_route_congestion_repair.rpt -congestion_iterations 20 \
    -allow_congestion
} else {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/5_global_route_congestion_repair.rpt
}
global_connect
puts "Timing after repair at global route"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ANTENNAS
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose

# FILL
# Fill goes in before detailed routing, so that the router sees it. No decap: IHP's decap cells break M1.b.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route \
  -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $build/5_1_detail_route.odb

# A few nets break the antenna rule only once detailed routing has chosen their layers. Their diodes need
# room, so the fill comes out around the repair and goes back before the nets are routed again.
for {set round 0} {$round < 2 && [check_antennas -report_file $build/reports/5_route_antenna.rpt]} {incr round} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  check_placement -verbose
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
}
global_connect

save_stage 5_route
