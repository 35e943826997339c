# CLOCK BALANCE ON THE EXTRACTED TREE
# The tree stage balances the top's branches on estimated wires. Once extracted, branches whose subtree
# runs along an SRAM edge on Metal2 and Metal3 came out up to 0.5 ns later than the rest, and the flops
# spread by 1.04 ns. Here each branch is measured on the extracted parasitics and moved towards the
# tree's target: a late branch loses delay stages in front of it, an early one gains one, and each SRAM
# clock pin is moved towards its lead in the same way.

proc clock_pin {inst} {
  set iterm [$inst findITerm A_CLK]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm clk] }
  return $iterm
}

proc center_um {object} {
  set box [$object getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Slow-corner arrival of the rising clock at a pin, in ns
proc arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin [$iterm getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} { error "no clock reaches [$iterm getName]" }
  expr {[dict get $times clk slow] * 1e9}
}

proc mean_arrival {iterms} {
  set times [lmap iterm $iterms { arrival $iterm }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc add_cell {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# One stage between a pin and its net, sized to the delay that is missing
proc delay_pin {iterm gap name x y} {
  if {$gap > 0.45} {
    set master sg13g2_dlygate4sd3_1
  } elseif {$gap > 0.2} {
    set master sg13g2_dlygate4sd1_1
  } else {
    set master sg13g2_buf_4
  }
  set net [$iterm getNet]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $output setSigType CLOCK
  $iterm disconnect
  add_cell $master $name $x $y $net $output
  $iterm connect $output
}

proc gate_of {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
}

# The buffer that a branch's delay goes in front of: the tap beside a gate, the free flops' own buffer or
# an SRAM's clock buffer. "" where the tree stage gave the branch none.
proc branch_buffer {pin} {
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^clk_(tap|branch|sram)_[0-9]+$} [[$driver getInst] getName]]} { return "" }
  return [$driver getInst]
}

# A delay stage in front of a buffer leaves: its loads move to its input net.
proc remove_stage {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Moves a branch by offset (ns, late is positive) at the buffer in front of it
proc move_branch {buffer offset name} {
  set moved 0
  while {$offset > 0.1} {
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set stage [$driver getInst]
    if {![regexp {^clk_(branch|gate|sram|tile)_delay} [$stage getName]]} break
    set delay [expr {[arrival [$stage findITerm X]] - [arrival [$stage findITerm A]]}]
    if {$delay > $offset + 0.05} break
    remove_stage $stage
    set offset [expr {$offset - $delay}]
    incr moved
  }
  if {$offset < -0.1} {
    lassign [center_um $buffer] x y
    delay_pin [$buffer findITerm A] [expr {-$offset}] $name [expr {$x - 4}] $y
    incr moved
  }
  return $moved
}

set clock_net [[$block findBTerm clk] getNet]
set compute_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  if {![catch { arrival $iterm }]} { lappend compute_flops $iterm }
}
set times [lmap iterm $compute_flops { arrival $iterm }]
puts [format "Extracted tree: %d flops at %.3f to %.3f ns, mean %.3f ns" [llength $times] \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]

# BRANCHES
set groups {}
foreach iterm $compute_flops {
  set gate [gate_of $iterm]
  dict lappend groups [expr {$gate eq "" ? [$iterm getNet] : [$gate findITerm CLK]}] $iterm
}
set index 0
set moved 0
set unmoved 0
dict for {branch flops} $groups {
  set offset [expr {[mean_arrival $flops] - $top_clock_insertion}]
  if {abs($offset) <= 0.1} continue
  set pin [expr {[string match *dbITerm* $branch] ? $branch : [lindex $flops 0]}]
  set buffer [branch_buffer $pin]
  if {$buffer eq ""} {
    incr unmoved
    continue
  }
  incr moved [move_branch $buffer $offset clk_balance_delay_[incr index]]
}

# SRAM CLOCK PINS
foreach sram [concat [macro_insts RM_IHPSG13_1P_64x64_*] [macro_insts RM_IHPSG13_1P_256x64_*]] {
  set pin [clock_pin $sram]
  set offset [expr {[arrival $pin] - ($top_clock_insertion - $sram_clock_lead)}]
  set buffer [branch_buffer $pin]
  if {abs($offset) <= 0.1 || $buffer eq ""} continue
  incr moved [move_branch $buffer $offset clk_balance_delay_[incr index]]
}
puts "Clock balance: $moved stages removed or added, $unmoved branches off target without a buffer of their own"

# CLOCK FANOUT
# The tree stage splits a buffer with more than eight loads once, and a gated root with 32 loads kept 16
# on each half. Each such buffer gets twins beside it until none drives more than eight.
set split 1
while {$split} {
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] <= $clock_cluster_size} continue
    set xs [lmap iterm $loads { lindex [$iterm getAvgXY] 1 }]
    set ys [lmap iterm $loads { lindex [$iterm getAvgXY] 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -command [list apply {{axis a b} { expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]} }} $axis] $loads]
    set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set name [$inst getName]_split
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    set x 0
    set y 0
    foreach iterm $moved {
      incr x [lindex [$iterm getAvgXY] 1]
      incr y [lindex [$iterm getAvgXY] 2]
      $iterm disconnect
      $iterm connect $net
    }
    $twin setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm X] connect $net
    puts "$name takes [llength $moved] of the [llength $loads] loads of [$inst getName]"
    set split 1
  }
}
