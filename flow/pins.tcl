source flow/common.tcl

if {$level eq "bfc_top"} {
  load_stage 2_3_macros
} else {
  load_stage 2_2_scan
}
set block [ord::get_db_block]

# Ports of a bus in index order, then single ports, as the patterns list them
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach name [lsort -dictionary $found] {
      if {$name ni $names} { lappend names $name }
    }
  }
  return $names
}

# Pins of each group in order along one edge, from $start to $end, one free slot between groups.
# The positions lie on the layer's tracks: 0.48 um for vertical layers, 0.42 um for horizontal ones.
proc place_edge {edge groups start end} {
  global pin_layer
  set layer $pin_layer
  set die [[ord::get_db_block] getDieArea]
  set total 0
  foreach group $groups { incr total [llength $group] }
  set slots [expr {$total + [llength $groups] - 1}]
  set pitch [expr {($end - $start) / $slots}]
  if {$edge in {south north}} {
    set grid 0.48
    set size {0.24 1.0}
  } else {
    set grid 0.42
    set size {1.0 0.24}
  }
  if {$pitch < 2 * $grid} {
    error "$total pins don't fit on the $edge edge between $start and $end um"
  }
  set slot 0.5
  foreach group $groups {
    foreach name $group {
      set along [expr {round(($start + $slot * $pitch) / $grid) * $grid}]
      switch $edge {
        south { set location [list $along [expr {[ord::dbu_to_microns [$die yMin]] + 0.5}]] }
        north { set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - 0.5}]] }
        west  { set location [list [expr {[ord::dbu_to_microns [$die xMin]] + 0.5}] $along] }
        east  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - 0.5}] $along] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
      set slot [expr {$slot + 1}]
    }
    set slot [expr {$slot + 1}]
  }
}

if {$level eq "bfc_tile"} {
  # TILE: south edge, west to east as the data flows: feed and weights in, control, beams and drain out
  set die [$block getDieArea]
  set groups [list \
    [ports_of {feed_data* feed_valid feed_first}] \
    [ports_of {weight_data* weight_valid weight_index*}] \
    [ports_of {scan_in scan_en test_mode clk rst_n scan_out}] \
    [ports_of {pbeam_data* pbeam_valid}] \
    [ports_of {drain_valid drain_index* drain_data*}]]
  set inset 20.0
  place_edge south $groups $inset [expr {[ord::dbu_to_microns [$die xMax]] - $inset}]
} else {
  # TOP: both edges centred on the spine, which lies between the tile rows
  set plan [top_plan]
  set spine_bottom [dict get $plan spine_bottom]
  set spine_top [dict get $plan spine_top]
  set inset 10.0

  # West edge, south to north: inputs 8 to 15, control and compute scan, inputs 0 to 7
  set samples [lreverse [ports_of {s_axis_tdata*}]]
  set west [list \
    [lrange $samples 0 63] \
    [ports_of {s_axis_tvalid s_axis_tuser s_axis_tlast}] \
    [ports_of {scan_in* scan_en test_mode clk rst_n scan_out*}] \
    [lrange $samples 64 end]]
  place_edge west $west [expr {$spine_bottom + $inset}] [expr {$spine_top - $inset}]

  # East edge, south to north: visibilities on the fabric clock, then beams
  set east [list \
    [ports_of {m_axis_vis_tdata*}] \
    [ports_of {m_axis_vis_tvalid m_axis_vis_tlast m_axis_vis_tuser* m_axis_vis_tready}] \
    [ports_of {scan_in_fabric fabric_clk fabric_rst_n scan_out_fabric}] \
    [ports_of {m_axis_beam_tdata*}] \
    [ports_of {m_axis_beam_tvalid m_axis_beam_tlast m_axis_beam_tuser}]]
  place_edge east $east [expr {$spine_bottom + $inset}] [expr {$spine_top - $inset}]
}

# Every port must have been placed by the lists above.
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} { error "ports without a pin: $missing" }

save_stage 2_4_pins
