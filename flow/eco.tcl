source flow/common.tcl
source flow/repair.tcl
source flow/hold.tcl
source flow/eco_procs.tcl

# ECO, SECOND PART: REPAIRS ON THE EXTRACTED LEVEL
# The first part (flow/eco_clock.tcl) balanced the tree in two passes, and its edits were routed and
# extracted (6_4_trim), so every clock net here has parasitics again.
set ::clock_tree_built 1
read_db $build/6_4_trim.odb
read_timing {slow fast}
read_constraints
foreach corner {slow fast} { read_spef -corner $corner $build/6_4_trim_$corner.spef }
routing_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
file mkdir $build/reports

# The global-route estimate missed long nets with weak drivers in the field by up to 2 ns and 3.6 ns of
# slew, so slew, setup and hold are repaired once more on the extracted parasitics of the routed level.
puts "Timing before the repair on extracted parasitics"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

remove_fillers
set before [net_pins]
global_route -start_incremental
set placed [cell_places]

# A few nets ended just over their slew and capacitance limits after the first ECO, so the repair keeps
# a margin here. The antenna diodes of the route stage take some nets over eight loads, and the repair
# split them with sg13g2_buf_1 cells that then drove field wires in up to 1.1 ns, since a new net has no
# parasitics here (run top-route-15). Its buffers are therefore the strong ones only: with only the small
# buffers barred it took a delay cell, which drove the same wire in 1.4 ns (run top-route-16).
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use [concat $dont_use_cells $weak_buffers]
repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint
unset_dont_use $weak_buffers
# Setup is repaired by sizing alone. Sizing keeps each net's extracted parasitics, but a pin swap, a clone
# or a removed buffer reconnects nets, and a reconnected net loses them: in run release-1 this repair
# reached +0.001 ns by swapping pins on 22 instances along the set word's field wires, and the routed
# level came out at -0.658 ns on the same paths, which the driver buffers below then never saw.
set sizing_only {-skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint {*}$sizing_only

# DRIVER BUFFERS
# With extracted parasitics loaded, the repair can size and swap but not buffer: a new net has no
# parasitics to rebuild its tree from, and the resizer stops with RSZ-0075 (makeBufferedNet failed). A
# weak driver on a long net that still misses setup, or on any net that misses slew or capacitance,
# therefore gets a buffer beside it by hand, which takes the wire. A buf_1 of the fanout repair, on a net
# under 150 um, stayed 18 fF over its limit.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} { return 0 }
  ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A long net is a candidate when its driver's worst slack is under 0.2 ns. The rule first took the nets
# on the worst path of each endpoint: with paths to zero three driver buffers went in and the routed
# level's worst path (-0.409 ns) still began at a set-word register that drove its field wire in 0.82 ns
# (run top-route-21); with 0.2 ns twelve went in and that register was still not among them (run
# top-route-22), nor with ten paths per endpoint (run top-route-25), since its paths are not the worst into
# any endpoint. The driver pin's own slack sees every path through it, so every SIGNAL net of 150 um or
# more is read here instead.
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [net_span $net] < 150.0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
  set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {![llength $pin]} { error "no timing pin for the driver of [$net getName]" }
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && $slack < 0.2} { dict set candidates [get_full_name [get_nets -of_objects $pin]] setup }
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
  set name [lindex $line 0]
  if {[llength $line] < 4 || ![string match *VIOLATED* $line]} continue
  set pins [get_pins -quiet $name]
  if {![llength $pins]} continue
  dict set candidates [get_full_name [get_nets -of_objects $pins]] electrical
}
# The timer names a bus bit set_word[43], the database set_word\[43\]. Looked up by the timer's name, every
# bus-bit net came back NULL and was passed over without a word, so no set-word register ever got its
# driver buffer (runs top-route-21 to -23).
proc db_net {name} {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} { error "no net $name in the database" }
  return $net
}

set driver_buffers 0
dict for {name reason} $candidates {
  set net [db_net $name]
  if {[$net getSigType] ne "SIGNAL"} continue
  if {$reason eq "setup" && [net_span $net] < 150.0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[$driver getInst] getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_buf_(8|16)$} [$master getName]]} continue
  lassign [$driver getAvgXY] - x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_drive_$driver_buffers -net_name eco_drive_${driver_buffers}_in
  incr driver_buffers
}
puts "Driver buffers: $driver_buffers on long nets that miss setup and on nets that miss slew or capacitance"
if {$driver_buffers} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint {*}$sizing_only
}

# LEGALIZATION OF THE BUFFERS AND SIZES
# A driver buffer works only beside its driver. Where the rows there were full, legalization put it up to
# A resized cell is free to move in legalization, and where the rows beside it were full it went far: in
# run release-7 two ingest registers between an SRAM's data output and another SRAM's data input, sized up
# by the setup repair, went 300 and 230 um away, their buffers stayed beside the loads, and the registers
# drove the whole wire. Those paths had met by 0.038 ns before this stage and missed by up to 0.749 ns
# after it, and the SRAM outputs that fed them went over their capacitance limit (179 fF against 64).
# So the sizes and the buffers are legalized here, before the hold cells: a resized cell moved over
# 20 um gets its old master and place back, and a driver buffer then over 100 um from its driver is
# taken out again, its driver back on the original net with its routed wire.
proc pin_distance {a b} {
  lassign [$a getAvgXY] - ax ay
  lassign [$b getAvgXY] - bx by
  ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A cell's orientation follows its row, so a cell put back in its old row takes its old orientation too
# (in run release-9 the cells put back kept the flipped orientation of the row legalization had found,
# and their power pins met the wrong rails: 98 pins cut off the grid and a short from VDD to VSS)
set orients {}
foreach inst [$block getInsts] { dict set orients [$inst getName] [$inst getOrient] }
legalize_changed $placed
set reverted 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} continue
  lassign [dict get $placed $name] location master
  if {[$inst getLocation] eq $location} continue
  incr moved
  lassign $location x y
  lassign [$inst getLocation] nx ny
  set distance [ord::dbu_to_microns [expr {abs($nx - $x) + abs($ny - $y)}]]
  puts [format "%s moved %.1f um (%s, was %s)" $name $distance [[$inst getMaster] getName] $master]
  if {$distance <= 20.0} continue
  set db [ord::get_db]
  $inst swapMaster [$db findMaster $master]
  $inst setOrient [dict get $orients $name]
  $inst setLocation $x $y
  incr reverted
}
puts "Existing cells moved by legalization: $moved, of which $reverted over 20 um got their old master and place back"
if {$reverted} { legalize_changed $placed }
# insert_buffer makes each name unique with a suffix of its own, so the buffers are the new cells named
# eco_drive_*
set buffers {}
foreach inst [$block getInsts] {
  if {[string match eco_drive_* [$inst getName]] && ![dict exists $placed [$inst getName]]} { lappend buffers $inst }
}
if {[llength $buffers] != $driver_buffers} { error "[llength $buffers] driver buffers found, $driver_buffers inserted" }
set undone 0
foreach buffer $buffers {
  set input [$buffer findITerm A]
  set output [$buffer findITerm X]
  set in_net [$input getNet]
  set out_net [$output getNet]
  set driver [$in_net getFirstOutput]
  if {$driver eq "NULL" || $out_net eq "NULL"} { error "driver buffer [$buffer getName] is not connected" }
  set distance [pin_distance $driver $input]
  puts [format "%s on %s: %.1f um from its driver %s/%s" [$buffer getName] [$out_net getName] $distance \
    [[$driver getInst] getName] [[$driver getMTerm] getName]]
  if {$distance <= 100.0} continue
  $driver disconnect
  $input disconnect
  $output disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $in_net
  $driver connect $out_net
  incr undone
}
puts "Driver buffers taken out again, over 100 um from their drivers: $undone"

set placed [cell_places]

# HOLD
# repair_timing -hold put one of its delay cells on the trunk of a fanout tree, where it took over 1 mm of
# wire and cost 1.9 ns of setup that it could not see, since a new net has no parasitics here (run
# top-route-14), so each endpoint that misses hold gets delay cells of its own (flow/repair.tcl). While the
# balance ran in this same session, its new clock stages had no parasitics either, and hold came out up to
# 0.13 ns below this estimate (run top-route-15) and 0.2 ns below it (run top-route-26) even with a margin
# of 0.15 ns on the paths of the sinks that it had moved; that wide margin put 2,746 cells in (run
# release-1), and those on the spine's feed connections, legalized off the line between register and tile
# pin, made 138 of its connections over 1.3 times their length. The balance's stages are extracted now, so
# every path is repaired to the same margin.
endpoint_hold_cells $hold_margin 4 eco_hold

# Only the hold cells move in this legalization
legalize_changed $placed
check_placement -verbose

# Wires of nets whose pins changed, moved or were sized go, and those nets are routed again.
puts "Nets routed again: [destroy_changed_wires $before]"
global_route -end_incremental -congestion_report_file $build/reports/5_eco_congestion.rpt
global_connect

filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS AND FANOUT
# A diode is a load too: in run top-route-21 a diode of this loop took the net of fanout22103 to nine loads,
# over the limit of eight. Where a net is over its fanout limit after the diodes, the real loads with the
# most setup slack move to a buffer beside them, as many as bring the net back to its limit.
proc fanout_violators {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set report [sta::redirect_string_end]
  set found {}
  foreach line [split $report "\n"] {
    if {[llength $line] < 4 || ![string match *VIOLATED* $line]} continue
    set pins [get_pins -quiet [lindex $line 0]]
    if {![llength $pins]} continue
    lappend found [list $pins [lindex $line 1] [lindex $line 2]]
  }
  return $found
}

proc split_fanout {violators} {
  global split_buffers
  foreach violator $violators {
    lassign $violator driver limit fanout
    # Clock nets are the tree's own (split_clock_buffers)
    set net [db_net [get_full_name [get_nets -of_objects $driver]]]
    if {[$net getSigType] eq "CLOCK" || [string match clk* [get_full_name $driver]]} continue
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
      if {[string match sg13g2_antenna* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack]} { set slack 1e9 }
      lappend loads [list $slack $pin]
    }
    set count [expr {int($fanout - $limit) + 1}]
    set moved [lmap entry [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {$count - 1}]] { lindex $entry 1 }]
    set xs [lmap pin $moved { lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1 }]
    set ys [lmap pin $moved { lindex [[sta::sta_to_db_pin $pin] getAvgXY] 2 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $moved \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_split_$split_buffers -net_name eco_split_${split_buffers}_out
    puts "eco_split_$split_buffers takes [llength $moved] of the loads of [get_full_name $driver] ($fanout over $limit)"
    incr split_buffers
  }
}

set split_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set antennas [check_antennas -report_file $build/reports/5_eco_antenna.rpt]
  if {!$antennas && ![llength [fanout_violators]]} break
  remove_fillers
  if {$antennas} {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
    check_placement -verbose
  }
  set violators [fanout_violators]
  if {[llength $violators]} {
    set before [net_pins]
    set placed [cell_places]
    global_route -start_incremental
    split_fanout $violators
    legalize_changed $placed
    destroy_changed_wires $before
    global_route -end_incremental -congestion_report_file $build/reports/5_eco_congestion.rpt
  }
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "Fanout: $split_buffers buffers split nets that the diodes took over their limit"
global_connect

save_stage 5_2_eco
