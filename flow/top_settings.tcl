# FLOORPLAN
set die_aspect 1.3
set west_band 110.0                  ;# input registers and the vertical input bus
set field_gap 50.4                   ;# vertical wires between the SRAM column and the tiles
set tile_channel 40.0
set top_edge_margin 15.12            ;# 4 rows north and south of the tile rows
set east_margin 24.72                ;# gave the gap 5.28 um at the frozen outline

# MACROS
set sram_halo 10.0
set sram_pair_gap 20.0               ;# back-to-back SRAM edges without pins

# POWER GRID
set top_strap_width 1.6
set sram_strap_pitch 15.12
set top_pin_width 2.2                ;# TopMetal1 straps, the top's supply pins
set top_pin_pitch 75.6
set top_pin_offset 13.6

# CLOCK TREE
set top_clock_insertion 4.65         ;# mean at the top's flops, slow corner
set branch_reserve 0.25              ;# delay in front of every branch that the ECO's balance may take out
set branch_follow 0.15               ;# how far above the target the balance may move the tree
set sram_clock_lead 0.30
# The beam sum's return registers take the tile outputs, with over 4 ns of setup slack and 0.2 ns of hold
# slack at the fast corner, and feed the four-input sum, the top's longest logic. Their branch runs early
# by this much (slow corner). The corner turn's set word takes the sample set with over 5 ns of setup slack
# and feeds the ingest's squared-power registers over the field, the top's worst paths; its hold-critical
# loads, the SRAM data pins, have delay cells of their own. Its gate runs early by as much, where the ECO's
# balance had delayed it (release-2).
# The spine's feed registers launch into the tile pins over short wires, and the tiles' pin registers
# capture at the same time, so their hold rests on the clock estimate alone. Where the ECO's balance had
# edited their clock, its wider hold margin put a delay cell on nearly every feed connection, off the line
# between register and pin (release-3: 214 spine connections over 1.3 times their length). Their gate runs
# 0.1 ns late, so that their hold needs no cell (run top-route-26: 46, no feed-data connection among them
# through a hold cell).
set branch_leads {u_beam_sum.u_return_gate.* 0.15 u_corner_turn.u_word_gate.* 0.15 u_feed.u_feed_gate.* -0.1}
set sram_clock_reach 500.0           ;# farthest tree buffer that may feed an SRAM or gate clock pin
set clock_trunk_spacing 250.0

# REPAIR
# Three repair buffers of the field ended 1 to 5% over 300 fF once extracted, after a 20% margin at global
# route, so the top keeps more margin and starts it at placement.
set place_repair_margin 20
set route_repair_margin 30

# PINS
set pin_layer Metal3

# ROUTING
set signal_layers Metal2-Metal5
set layer_adjustments {Metal2 0.15 Metal3 0.3 Metal4 0.05 Metal5 0.1}   ;# the field channels need Metal2 and Metal4

# TOP OUTLINE
# From the tile's abstract: the SRAM field on the west, two tile columns with a plain channel between them,
# and the width set to 1.3 times the height, which leaves the rest for the spine between the tile rows.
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
