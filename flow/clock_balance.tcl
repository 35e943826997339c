# CLOCK BALANCE ON THE EXTRACTED TREE
# The tree stage balances the top's branches on estimated wires. Once extracted, branches whose subtree
# runs along an SRAM edge on Metal2 and Metal3 came out up to 0.5 ns later than the rest, and the flops
# spread by 1.04 ns. Here each branch is measured on the extracted parasitics and moved towards the
# tree's target: a late branch loses delay stages in front of it, an early one gains one, and each SRAM
# clock pin is moved towards its lead in the same way.

source flow/clock_procs.tcl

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

# Moves a branch by offset (ns, late is positive) at the buffer in front of it. A late branch loses the
# stages in front of its buffer, or has one swapped for a faster cell where taking it out would overshoot.
proc move_branch {buffer offset name} {
  set moved 0
  while {$offset > 0.1} {
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set stage [$driver getInst]
    if {![regexp {^clk_(branch|gate|sram|tile|balance)_delay} [$stage getName]]} break
    set delay [expr {[arrival [$stage findITerm X]] - [arrival [$stage findITerm A]]}]
    if {$delay > $offset + 0.05} {
      set faster [dict get {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_4 ""} \
        [[$stage getMaster] getName]]
      if {$faster eq ""} break
      set before [arrival [$buffer findITerm X]]
      $stage swapMaster [[ord::get_db] findMaster $faster]
      set offset [expr {$offset - ($before - [arrival [$buffer findITerm X]])}]
      incr moved
      break
    }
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
# The tree stage leaves no clock buffer over eight loads, and this repeats the split for any that the
# balance made.
split_clock_buffers clkbuf* $clock_cluster_size
