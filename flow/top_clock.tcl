# TOP TREE
# clock_tree_synthesis builds the register tree with the SRAMs and tiles taken off the clock. A delay line
# at the clock pin then brings the flops to the insertion target. A trunk from a tap of that line runs east
# along the spine to the tile clock pins, early by the tile's own insertion, and each SRAM clock pin hangs
# on the register tree where the clock arrives ahead of the flops around it.

# CLOCK WIRE ESTIMATE
# The platform's clock wire figure (2.5 ohm/um) is four times that of Metal4 and Metal5, where the tree's
# long wires are routed. With it, branches balanced on the estimate spread by 0.9 ns once extracted, so
# the tree is built and balanced on Metal4's figures. The constraints read after the tree restore the
# platform's figure for the repair that follows.
set file [open $platform/setRC.tcl]
if {![regexp {set_layer_rc -layer Metal4 -resistance (\S+) -capacitance (\S+)} [read $file] -> resistance capacitance]} {
  error "no Metal4 figures in setRC.tcl"
}
close $file
foreach corner $::timing_corners {
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set_wire_rc -corner $corner -clock -resistance $resistance -capacitance [expr {$capacitance * $factor}]
}

source flow/clock_procs.tcl

set clock_net [[$block findBTerm clk] getNet]
set tiles [macro_insts bfc_tile]
set srams [concat [macro_insts RM_IHPSG13_1P_64x64_*] [macro_insts RM_IHPSG13_1P_256x64_*]]
set plan [top_plan]
set spine_middle [expr {([dict get $plan spine_bottom] + [dict get $plan spine_top]) / 2}]

# New cells are legalized first, since a delay stage that moves 100 um is no longer the delay it was.
proc update_arrivals {} {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# A new cell between a net and all of its loads
proc insert_before_loads {net master name x y} {
  set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $output
  }
  add_cell $master $name $x $y $net $output
}

# A buffer from a tap net to a pin, or, where the pin has one already, that buffer moved to the tap
proc tap_pin {iterm net name x y} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match clk_tap_* [[$driver getInst] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
    return
  }
  set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $iterm disconnect
  add_cell sg13g2_buf_4 $name $x $y $net $output
  $iterm connect $output
}

# Buffers of the register tree below a net, not behind a clock gate
proc tree_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      lappend found $inst
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  return $found
}

# Register tree buffers with a free load, as {instance arrival x y}
proc tap_list {root} {
  global clock_cluster_size
  set taps {}
  foreach inst [tree_buffers $root] {
    if {[string match clk_* [$inst getName]]} continue
    if {[llength [[[$inst findITerm X] getNet] getITerms]] > $clock_cluster_size} continue
    lappend taps [list $inst [arrival [$inst findITerm X]] {*}[center_um $inst]]
  }
  return $taps
}

# The tap whose output, one buffer and its wire later, comes closest to the wanted arrival at a pin at x, y
proc best_tap {taps x y wanted} {
  global sram_clock_reach
  set best ""
  foreach tap $taps {
    lassign $tap inst time tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) > $sram_clock_reach} continue
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set miss [expr {abs($time + 0.12 + 0.25e-3 * $distance - $wanted)}]
    if {$best eq "" || $miss < [lindex $best 1]} { set best [list $inst $miss $time] }
  }
  return $best
}

# MACROS OFF THE CLOCK
foreach inst [concat $tiles $srams] { [clock_pin $inst] disconnect }

# REGISTER TREE
clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]
split_clock_buffers clkbuf* $clock_cluster_size

# GATES BESIDE THEIR SUBTREES
# The placer puts a clock gate between its enable and its registers, and the tree builder roots the gated
# subtree among the registers. The gate, an sg13g2_slgcp_1 with no larger size, then drove up to 300 um
# to that root, 0.2 ns on the estimate and 0.5 ns once extracted. Each gate moves beside the root buffers
# that it drives, and its enable takes the long wire instead.
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set roots [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm getInst
  }]
  if {![llength $roots] || [llength [lsearch -all -inline -not [lmap root $roots { [$root getMaster] getName }] sg13g2_buf_*]]} continue
  set xs [lmap root $roots { lindex [$root getLocation] 0 }]
  set ys [lmap root $roots { lindex [$root getLocation] 1 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [[$inst getMaster] getWidth]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setLocation $x $y
  incr moved_gates
}
puts "Clock gates moved beside their subtrees: $moved_gates"
update_arrivals
set compute_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  if {![catch { arrival $iterm }]} { lappend compute_flops $iterm }
}
puts [format "Register tree: %d flops, mean arrival %.3f ns" [llength $compute_flops] [mean_arrival $compute_flops]]

# BRANCH BALANCE
# The tree builder balances its branches only coarsely: behind clock gates, and where SRAMs keep its
# buffers away, whole branches came out 0.5 ns late. Every branch, a clock gate's or a leaf buffer's of
# the free tree, gets a buffer of its own and is brought up to $branch_reserve past the latest one by delay
# stages in front of that buffer, and the delay line that follows takes the difference off the whole tree.
# The reserve leaves every branch a stage that the ECO's balance can take out where extraction finds the
# branch late, and the buffer gives it a place to add one where the branch is early.
# A branch is named by the pin that its delay goes in front of: a gate's clock pin, or the net of the
# leaf buffer that drives the free flops.
proc branch_of {iterm} {
  set gate [gate_of $iterm]
  if {$gate ne ""} { return [$gate findITerm CLK] }
  return [$iterm getNet]
}

# The target is fixed before any delay goes in, since each stage also shifts its neighbours a little and
# a moving target kept adding stages.
set branch_index 0
set target ""
for {set round 0} {$round < 4} {incr round} {
  set groups {}
  foreach iterm $compute_flops { dict lappend groups [branch_of $iterm] $iterm }
  set means {}
  dict for {branch flops} $groups { dict set means $branch [mean_arrival $flops] }
  if {$target eq ""} { set target [expr {[tcl::mathfunc::max {*}[dict values $means]] + $branch_reserve}] }
  set delayed 0
  dict for {branch mean} $means {
    set gap [expr {$target - [branch_lead $branch] - $mean}]
    if {$round > 0 && $gap < 0.08} continue
    incr branch_index
    if {[string match *dbITerm* $branch]} {
      # A gate's clock pin keeps a buffer's sharp edge: the stage goes in front of a buffer beside it.
      lassign [center_um [$branch getInst]] x y
      set driver [[$branch getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match clk_tap_* [[$driver getInst] getName]]} {
        tap_pin $branch [$branch getNet] clk_tap_$branch_index [expr {$x - 4}] $y
        set driver [[$branch getNet] getFirstOutput]
        set gap [expr {$gap - 0.12}]
        if {$gap < 0.08} { incr delayed; continue }
      }
    } else {
      # Free flops get a buffer of their own, so that the gates and buffers that share their leaf keep
      # their time.
      set driver [$branch getFirstOutput]
      if {![string match clk_branch_* [[$driver getInst] getName]]} {
        set loads [dict get $groups $branch]
        set xs [lmap iterm $loads { lindex [center_um $iterm] 0 }]
        set ys [lmap iterm $loads { lindex [center_um $iterm] 1 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set output [odb::dbNet_create $block clk_branch_${branch_index}_out]
        $output setSigType CLOCK
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $output
        }
        set driver [[add_cell sg13g2_buf_4 clk_branch_$branch_index $x $y $branch $output] findITerm X]
        set gap [expr {$gap - 0.12}]
        if {$gap < 0.08} { incr delayed; continue }
      }
    }
    lassign [center_um [$driver getInst]] x y
    delay_pin [[$driver getInst] findITerm A] $gap clk_branch_delay_$branch_index [expr {$x - 4}] $y
    incr delayed
  }
  update_arrivals
  set times [lmap iterm $compute_flops { arrival $iterm }]
  puts [format "Branch balance, round %d: %d of %d branches delayed, flops %.3f to %.3f ns" $round $delayed \
    [dict size $groups] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  if {!$delayed} break
}

# SRAM TAPS
# Each SRAM takes the tap of the free tree that brings its clock pin closest to the flops around it less
# the lead, through a buffer outside its halo.
set taps [tap_list $clock_net]
set mean_before [mean_arrival $compute_flops]
set flop_points [lmap iterm $compute_flops { list $iterm {*}[center_um $iterm] }]
set sram_targets {}
foreach sram $srams index [lsearch -all $srams *] {
  set pin [clock_pin $sram]
  lassign [center_um $pin] sram_x sram_y
  set near {}
  foreach point $flop_points {
    lassign $point iterm x y
    if {abs($x - $sram_x) + abs($y - $sram_y) < $sram_clock_reach} { lappend near $iterm }
  }
  set local [expr {[llength $near] >= 8 ? [mean_arrival $near] : [mean_arrival $compute_flops]}]
  set target [expr {$local - $sram_clock_lead}]
  set best [best_tap $taps $sram_x $sram_y $target]
  if {$best eq ""} { error "no tap of the register tree within $sram_clock_reach um of [$sram getName]" }
  set box [$sram getBBox]
  set outward [expr {$sram_y < [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] ? -12.0 : 12.0}]
  set name clk_sram_$index
  set output [odb::dbNet_create $block ${name}_out]
  add_cell sg13g2_buf_8 $name $sram_x [expr {$sram_y + $outward}] [[[lindex $best 0] findITerm X] getNet] $output
  $pin connect $output
  dict set sram_targets $sram [list $target $local $sram_x [expr {$sram_y + 2 * $outward}] $index]
}
for {set round 0} {$round < 3} {incr round} {
  update_arrivals
  set delayed 0
  dict for {sram values} $sram_targets {
    lassign $values target local x y index
    set gap [expr {$target - [arrival [clock_pin $sram]]}]
    if {$gap > 0.08} {
      set buffer [[[clock_pin $sram] getNet] getFirstOutput]
      delay_pin [[$buffer getInst] findITerm A] $gap clk_sram_delay_${round}_$index $x $y
      incr delayed
    }
  }
  if {!$delayed} break
}

# DELAY LINE
# Stages go in at the clock pin, each new one between the pin and the last, until the flops' mean arrival
# reaches the target: long stages first, then shorter ones to trim. The last stage is a strong buffer,
# since it drives the wire to the tree's root in the middle of the die.
lassign [center_um [$block findBTerm clk]] pin_x pin_y
set stages [list [insert_before_loads $clock_net $clock_root_buffer clk_root_drive [expr {$pin_x + 20}] $pin_y]]
update_arrivals
foreach {master threshold} {sg13g2_dlygate4sd3_1 0.45 sg13g2_dlygate4sd1_1 0.2 sg13g2_buf_4 0.08} {
  while {$top_clock_insertion - [mean_arrival $compute_flops] > $threshold} {
    set index [expr {[llength $stages] + 1}]
    lappend stages [insert_before_loads $clock_net $master clk_delay_$index [expr {$pin_x + 20 + 5 * $index}] $pin_y]
    update_arrivals
  }
}
set flop_mean [mean_arrival $compute_flops]
puts [format "Delay line: %d stages, mean flop arrival %.3f ns" [llength $stages] $flop_mean]

# TILE TRUNK
# A small buffer at the delay line feeds buf_16 stages every $clock_trunk_spacing um along the middle of the
# spine, a branch at each tile column and one buffer beside each tile clock pin, outside the tile's halo.
set tile_report [open $tile_views/reports/clock_slow.txt]
set tile_insertion ""
foreach line [split [read $tile_report] "\n"] {
  if {[lindex $line 0] eq "clk" && [lindex $line 1] eq "slow" && [lindex $line 2] eq "flop"} { set tile_insertion [lindex $line 5] }
}
close $tile_report
if {$tile_insertion eq ""} { error "no slow flop insertion in $tile_views/reports/clock_slow.txt" }
set tile_target [expr {$flop_mean - $tile_insertion}]
puts [format "Tile pins: target %.3f ns for a tile insertion of %.3f ns" $tile_target $tile_insertion]

set columns {}
foreach tile $tiles {
  lassign [center_um [clock_pin $tile]] x y
  dict lappend columns [expr {round($x)}] $tile
}
set net [odb::dbNet_create $block clk_trunk_start_out]
set start [add_cell sg13g2_buf_4 clk_trunk_start [expr {$pin_x + 25}] [expr {$pin_y + 5}] $clock_net $net]
set x [expr {$pin_x + 60}]
set trunk {}
set tile_buffers {}
foreach column [lsort -integer [dict keys $columns]] {
  while {$x + $clock_trunk_spacing < $column} {
    set x [expr {$x + $clock_trunk_spacing}]
    set name clk_trunk_[llength $trunk]
    set output [odb::dbNet_create $block ${name}_out]
    lappend trunk [add_cell sg13g2_buf_16 $name $x $spine_middle $net $output]
    set net $output
  }
  set name clk_trunk_[llength $trunk]
  set branch [odb::dbNet_create $block ${name}_out]
  lappend trunk [add_cell sg13g2_buf_16 $name $column $spine_middle $net $branch]
  set net $branch
  set x $column
  foreach tile [dict get $columns $column] {
    lassign [center_um [clock_pin $tile]] pin_tile_x pin_tile_y
    set inward [expr {$pin_tile_y > $spine_middle ? -15.0 : 15.0}]
    set name clk_[$tile getName]
    set output [odb::dbNet_create $block ${name}_out]
    dict set tile_buffers $tile [add_cell sg13g2_buf_8 $name $pin_tile_x [expr {$pin_tile_y + $inward}] $branch $output]
    [clock_pin $tile] connect $output
  }
}
update_arrivals

# The trunk starts from the latest tap of the delay line that lets every tile pin reach its target.
set first [$start findITerm A]
set trunk_delay [expr {[tcl::mathfunc::max {*}[lmap tile $tiles { arrival [clock_pin $tile] }]] - [arrival $first]}]
set tap $clock_net
foreach stage [lreverse $stages] {
  set output [$stage findITerm X]
  if {[arrival $output] + $trunk_delay > $tile_target} break
  set tap [$output getNet]
}
$first disconnect
$first connect $tap
update_arrivals

# A tap's slew changes the trunk's delay, so the trunk steps back along the line while its latest pin is late.
set earlier [list $clock_net {*}[lmap stage [lreverse $stages] { [$stage findITerm X] getNet }]]
set position [lsearch $earlier $tap]
while {$position > 0 && [tcl::mathfunc::max {*}[lmap tile $tiles { arrival [clock_pin $tile] }]] > $tile_target + 0.06} {
  incr position -1
  set tap [lindex $earlier $position]
  $first disconnect
  $first connect $tap
  update_arrivals
}
puts [format "Trunk: %d buffers, %.3f ns from its tap %s" [llength $trunk] $trunk_delay [$tap getName]]
for {set round 0} {$round < 4} {incr round} {
  update_arrivals
  set delayed 0
  dict for {tile buffer} $tile_buffers {
    set gap [expr {$tile_target - [arrival [clock_pin $tile]]}]
    if {$gap > 0.06} {
      lassign [center_um $buffer] x y
      delay_pin [$buffer findITerm A] $gap clk_tile_delay_${round}_[$tile getName] [expr {$x - 6}] $y
      incr delayed
    }
  }
  if {!$delayed} break
}
update_arrivals
foreach tile $tiles { puts [format "Tile %s: clock pin at %.3f ns" [$tile getName] [arrival [clock_pin $tile]]] }
dict for {sram values} $sram_targets {
  lassign $values target local
  puts [format "SRAM %s: flops around it at %.3f ns, clock pin at %.3f ns" [$sram getName] \
    [expr {$local + $flop_mean - $mean_before}] [arrival [clock_pin $sram]]]
}

# SRAM INPUT HOLD
# The SRAM data and address inputs need up to 1.03 ns of hold. Each such pin with setup to spare gets a
# delay cell of its own beside the pin, so that the delay never sits on the driver's other loads: the
# repair after the tree had put a 1.1 ns cell on set_word, which also feeds the ingest, and that path then
# missed setup. Pins with less than 2 ns of setup slack are left to the repair.
set hold_cells 0
foreach sram $srams {
  set middle [expr {([[$sram getBBox] yMin] + [[$sram getBBox] yMax]) / 2}]
  foreach iterm [$sram getITerms] {
    if {![regexp {^A_(DIN|ADDR)} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack < 2.0} continue
    lassign [center_um $iterm] x y
    set outward [expr {[lindex [$iterm getAvgXY] 2] < $middle ? -6.0 : 6.0}]
    set name sram_hold_$hold_cells
    set output [odb::dbNet_create $block ${name}_out]
    $iterm disconnect
    add_cell sg13g2_dlygate4sd3_1 $name $x [expr {$y + $outward}] $net $output
    $iterm connect $output
    incr hold_cells
  }
}
update_arrivals
puts "SRAM input hold: $hold_cells delay cells"
