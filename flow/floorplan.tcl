source flow/common.tcl

read_physical
read_timing slow
read_verilog $build/1_synth.v
link_design $level
read_constraints

# Buffers from ABC are re-inserted by repair_design where the layout needs them.
remove_buffers

# Cell area once every flop but the first stages of synchronizers is a scan flop
proc scan_area {} {
  global sync_first_stages
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [$db findMaster "sg13g2_s[string range [$master getName] 7 end]"]
    set first 0
    foreach pattern $sync_first_stages { if {[string match $pattern [$inst getName]]} { set first 1 } }
    if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL" && !$first} {
      set master $twin
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# OUTLINE
lassign $tile_core_margin margin_x margin_y
if {$level eq "bfc_tile"} {
  set cell_area [scan_area]
  set side [expr {sqrt($cell_area / $tile_utilization)}]
  set core_width [snap $side 0.48]
  set core_height [snap $side 3.78]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  puts [format "Tile: %.0f um2 of cells after scan, core %.2f x %.2f um, utilization %.3f" \
    $cell_area $core_width $core_height [expr {$cell_area / ($core_width * $core_height)}]]
} else {
  set plan [top_plan]
  dict with plan {
    puts [format "Top: die %.2f x %.2f um (%.3f:1), field %.2f um, tiles %.2f x %.2f um, spine %.2f um" \
      $die_width $die_height [expr {$die_width / $die_height}] $field_width $tile_width $tile_height \
      [expr {$spine_top - $spine_bottom}]]
    if {$spine_top - $spine_bottom < 150.0} {
      error "the spine between the tile rows is only [expr {$spine_top - $spine_bottom}] um high"
    }
  }
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Tracks on the cells' grid: the platform's own tracks miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_stage 2_1_floorplan
