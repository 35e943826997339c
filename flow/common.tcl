set level $::env(LEVEL)
set build build/$level
set threads 8
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

# KIT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set cell_lib(slow) $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ) $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C   ;# the SRAM views stop at -55 C, not -40 C
set srams {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set tile_views build/bfc_tile

source flow/settings.tcl

# VIEWS
proc read_physical {} {
  global tech_lef cell_lef sram_views srams level tile_views
  read_lef $tech_lef
  read_lef $cell_lef
  if {$level eq "bfc_top"} {
    foreach sram $srams { read_lef $sram_views/lef/$sram.lef }
    read_lef $tile_views/bfc_tile.lef
  }
}

proc read_timing {corners} {
  global cell_lib sram_corner sram_views srams level tile_views
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    if {$level eq "bfc_top"} {
      foreach sram $srams { read_liberty -corner $corner $sram_views/lib/${sram}_$sram_corner($corner).lib }
      read_liberty -corner $corner $tile_views/bfc_tile_$corner.lib
    }
  }
}

proc read_constraints {} {
  global level platform
  read_sdc constraints/$level.sdc
  source $platform/setRC.tcl
}

# CHECKPOINTS
proc load_stage {stage {corners slow}} {
  global build
  read_db $build/$stage.odb
  read_timing $corners
  read_constraints
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb.partial
  file rename -force $build/$stage.odb.partial $build/$stage.odb
}

proc routing_layers {} {
  global signal_layers
  set_routing_layers -signal $signal_layers -clock $signal_layers
}

# SRAM and tile instances, found by their masters
proc macro_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# TOP OUTLINE
# From the tile's abstract: the SRAM field on the west, two tile columns with a plain channel between them,
# and the width set to 1.3 times the height, which leaves the rest for the spine between the tile rows.
proc snap {value grid} { expr {round(ceil($value / $grid - 1e-9)) * $grid} }

proc top_plan {} {
  global west_band field_gap tile_channel east_margin die_aspect top_edge_margin
  set db [ord::get_db]
  set tile [$db findMaster bfc_tile]
  set tile_width [ord::dbu_to_microns [$tile getWidth]]
  set tile_height [ord::dbu_to_microns [$tile getHeight]]
  set sram_width [ord::dbu_to_microns [[$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] getWidth]]
  set field_width [snap [expr {$west_band + $sram_width + $field_gap}] 0.48]
  set channel [expr {floor($tile_channel / 0.48) * 0.48}]
  set die_width [snap [expr {$field_width + 2 * $tile_width + $channel + $east_margin}] 0.48]
  set die_height [snap [expr {$die_width / $die_aspect}] 0.42]
  set south_row [snap $top_edge_margin 0.42]
  set north_row [expr {floor(($die_height - $top_edge_margin - $tile_height) / 0.42) * 0.42}]
  return [dict create tile_width $tile_width tile_height $tile_height sram_width $sram_width \
    field_width $field_width die_width $die_width die_height $die_height \
    south_row $south_row north_row $north_row \
    spine_bottom [expr {$south_row + $tile_height}] spine_top $north_row \
    west_column $field_width east_column [expr {$field_width + $tile_width + $channel}]]
}
