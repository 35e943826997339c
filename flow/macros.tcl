source flow/common.tcl

load_stage 2_2_scan
set block [ord::get_db_block]
set plan [top_plan]
dict with plan {}

proc height {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.48] [snap $y 0.42]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# SRAMS BY ROLE
# The SRAMs' pins all lie on the south edge in R0. Each pair faces its pins into one logic channel:
# the north member in R0, the south member in MX.
set ingest [macro_insts RM_IHPSG13_1P_64x64_*]
set weight {}
set corner_turn {}
foreach inst [macro_insts RM_IHPSG13_1P_256x64_*] {
  if {[string match *weight* [$inst getName]]} {
    lappend weight $inst
  } else {
    lappend corner_turn $inst
  }
}
if {[llength $ingest] != 8 || [llength $corner_turn] != 4 || [llength $weight] != 1} {
  error "expected 8 ingest, 4 corner-turn and 1 weight SRAM, found [llength $ingest], [llength $corner_turn], [llength $weight]"
}

# SRAM COLUMN
# North of the spine, from the spine upward: the weight SRAM with its pins in the spine, then the north
# corner-turn pair and two ingest pairs. South of it, downward: the south corner-turn pair and two ingest
# pairs. The channels in each half share what the SRAMs and the back-to-back gaps leave.
set north_pairs [list [lrange $corner_turn 0 1] [lrange $ingest 2 3] [lrange $ingest 0 1]]
set south_pairs [list [lrange $corner_turn 2 3] [lrange $ingest 4 5] [lrange $ingest 6 7]]

proc channel {pairs room} {
  global sram_pair_gap
  set used [expr {[llength $pairs] * $sram_pair_gap}]
  foreach pair $pairs { foreach inst $pair { set used [expr {$used + [height $inst]}] } }
  return [expr {($room - $used) / [llength $pairs]}]
}

set room [expr {$die_height - $top_edge_margin - $spine_top - [height $weight]}]
set north_channel [channel $north_pairs $room]
place $weight $west_band $spine_top R0
set y [expr {$spine_top + [height $weight]}]
foreach pair $north_pairs {
  lassign $pair upper lower
  set y [expr {$y + $sram_pair_gap}]
  place $lower $west_band $y MX
  set y [expr {$y + [height $lower] + $north_channel}]
  place $upper $west_band $y R0
  set y [expr {$y + [height $upper]}]
}

set room [expr {$spine_bottom - $top_edge_margin}]
set south_channel [channel $south_pairs $room]
set y $spine_bottom
foreach pair $south_pairs {
  lassign $pair upper lower
  set y [expr {$y - $sram_pair_gap - [height $upper]}]
  place $upper $west_band $y R0
  set y [expr {$y - $south_channel - [height $lower]}]
  place $lower $west_band $y MX
}
puts [format "SRAM channels: %.1f um north, %.1f um south" $north_channel $south_channel]
if {min($north_channel, $south_channel) < 30.0} { error "the SRAM channels are too narrow" }

# TILES
# North row in R0 and south row in MX, so that every tile faces its pins into the spine.
set tiles {}
foreach name {u_tile0 u_tile1 u_tile2 u_tile3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no tile instance $name" }
  lappend tiles $inst
}
lassign $tiles northwest northeast southwest southeast
place $northwest $west_column $north_row R0
place $northeast $east_column $north_row R0
place $southwest $west_column $south_row MX
place $southeast $east_column $south_row MX

# KEEP-OUTS
# No rows under the macros or within their halo. The channel between the tile columns stays plain.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width 20.0
foreach {west east} [list $northwest $northeast $southwest $southeast] {
  set box [$west getBBox]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] [[$east getBBox] xMin] [$box yMax]
}

save_stage 2_3_macros
