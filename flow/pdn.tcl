source flow/common.tcl

load_stage 2_4_pins
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
if {$level eq "bfc_top"} {
  add_global_connection -net VDD -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "bfc_tile"} {
  # TILE GRID
  # Metal1 and Metal5 both run east-west, so a Metal5 strap lies over every Metal1 rail. The straps are the
  # tile's supply pins. Thin Metal4 stripes every $tile_via_pitch um for each net carry the via stacks that
  # join each rail to its strap. Trimming the stripes down to pads under the straps was tried, and
  # check_power_grid (PSM-0069) then no longer saw the stacks as connected.
  define_pdn_grid -name grid -voltage_domains CORE -pins Metal5
  add_pdn_stripe -grid grid -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid grid -layer Metal5 -width $tile_strap_width -followpins
  add_pdn_stripe -grid grid -layer Metal4 -width 0.44 -pitch $tile_via_pitch -offset [expr {$tile_via_pitch / 4}] \
    -spacing [expr {$tile_via_pitch / 2 - 0.44}]
  # The rails and straps are parallel, so this connect adds no via. pdngen wants it between followpin layers.
  add_pdn_connect -grid grid -layers {Metal1 Metal5}
  add_pdn_connect -grid grid -layers {Metal1 Metal4}
  add_pdn_connect -grid grid -layers {Metal4 Metal5}
  pdngen
} else {
  # TOP GRID
  # TopMetal1 straps run north-south over the whole die and are the block's supply pins. Stacked vias join
  # them to every Metal1 rail that they cross. Metal5 straps along the rails of the field and spine stopped
  # pdngen, which could not repair the rail channels between them (PDN-0179), so Metal5 carries supply only
  # over the SRAMs and the spine keeps all of its Metal5 for the buses along it.
  define_pdn_grid -name grid -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid grid -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid grid -layer TopMetal1 -width $top_pin_width -pitch $top_pin_pitch -offset $top_pin_offset \
    -spacing [expr {$top_pin_pitch / 2 - $top_pin_width}]
  add_pdn_connect -grid grid -layers {Metal1 TopMetal1}

  # SRAMS
  # Their supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 straps. Metal5 stripes cross them closely
  # enough to hit the shorter VDD! and VDDARRAY! sections of the 64x64 macro.
  define_pdn_grid -name sram -macro -cells $srams -halo $sram_halo -grid_over_boundary
  add_pdn_stripe -grid sram -layer Metal5 -width $top_strap_width -pitch $sram_strap_pitch \
    -offset 1.0 -spacing [expr {$sram_strap_pitch / 2 - $top_strap_width}]
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

  # TILES
  # The tile's supply pins are its Metal5 straps. The TopMetal1 straps that pass over it land on them.
  define_pdn_grid -name tile -macro -cells bfc_tile -grid_over_boundary
  add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

  pdngen
}

foreach net {VDD VSS} { check_power_grid -net $net }

save_stage 2_5_pdn
