# Clock tree editing, shared by the top's tree stage, its ECO balance and the leaf fanout repair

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

# Instances take the name given and their output nets that name with _out, since a Verilog netlist can't
# hold a net and an instance of one name.
proc add_cell {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# One stage between a pin and its net, sized to the delay that is missing. Stages go in front of buffers
# only, so that no clock pin sees a delay cell's slow edge.
proc stage_master {gap} {
  if {$gap > 0.45} { return sg13g2_dlygate4sd3_1 }
  if {$gap > 0.2} { return sg13g2_dlygate4sd1_1 }
  return sg13g2_buf_4
}

proc delay_pin {iterm gap name x y} {
  set net [$iterm getNet]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $output setSigType CLOCK
  $iterm disconnect
  add_cell [stage_master $gap] $name $x $y $net $output
  $iterm connect $output
}

# The clock gate above a flop, or "" for a flop on the free tree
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

# How far ahead of the tree's target a branch runs: a gate's clock pin named in $branch_leads, else 0
proc branch_lead {branch} {
  global branch_leads
  if {![info exists branch_leads] || ![string match *dbITerm* $branch]} { return 0.0 }
  set name [[$branch getInst] getName]
  foreach {pattern lead} $branch_leads {
    if {[string match $pattern $name]} { return $lead }
  }
  return 0.0
}

# LEAF FANOUT
# Liberty's fanout limit of 8 binds the tree too, and the tree builder can leave a buffer with more loads
# (a gated root drove 32). Such a buffer gets a twin beside it, the loads on the far side of their spread
# move to the twin, and the split repeats until no tree buffer drives more than the limit.
proc split_clock_buffers {pattern limit} {
  set block [ord::get_db_block]
  set count 0
  set split 1
  while {$split} {
    set split 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
      if {[llength $loads] <= $limit} continue
      set xs [lmap iterm $loads { lindex [$iterm getAvgXY] 1 }]
      set ys [lmap iterm $loads { lindex [$iterm getAvgXY] 2 }]
      set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set axis [expr {$wide ? 1 : 2}]
      set sorted [lsort -command [list apply {{axis a b} { expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]} }} $axis] $loads]
      set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
      set name [$inst getName]_twin
      while {[$block findInst $name] ne "NULL"} { append name _1 }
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
      incr count
      set split 1
    }
  }
  return $count
}
