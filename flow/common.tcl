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
# The top's own settings follow the shared ones and override a few, so that they are no input of any tile stage
if {$level eq "bfc_top"} {
  source flow/top_settings.tcl
}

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
  set ::timing_corners $corners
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
  global level
  read_sdc constraints/$level.sdc
  set_wire_estimates
}

# WIRE ESTIMATES
# The platform's fit of the layers gives Metal5 half the capacitance of Metal4, where the extraction rules
# give Metal2 to Metal5 the same patterns, so long top-level wires on Metal5 came out up to 2 ns slower once
# extracted. Metal5 takes Metal4's figures, and each corner's capacitance is scaled as its extraction is.
proc set_wire_estimates {} {
  global platform
  source $platform/setRC.tcl
  set file [open $platform/setRC.tcl]
  set text [read $file]
  close $file
  set layers {}
  foreach {- layer resistance capacitance} \
    [regexp -all -inline {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
    dict set layers $layer [list $resistance $capacitance]
  }
  if {![dict exists $layers Metal4] || ![dict exists $layers Metal5]} { error "no Metal4 or Metal5 in setRC.tcl" }
  dict set layers Metal5 [dict get $layers Metal4]
  set wires [regexp -all -inline {set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $text]
  if {[llength $wires] != 8} { error "no signal and clock wire figures in setRC.tcl" }
  set scale [dict create slow 1.12 typ 1.0 fast 0.88]
  foreach corner $::timing_corners {
    set factor [dict get $scale $corner]
    dict for {layer rc} $layers {
      lassign $rc resistance capacitance
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
    foreach {- kind resistance capacitance} $wires {
      set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
  }
}

proc snap {value grid} { expr {round(ceil($value / $grid - 1e-9)) * $grid} }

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
