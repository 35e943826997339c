# CLOCK BALANCE
# The tree stage balances the top's branches on estimated wires. On the global routes and once extracted,
# branches whose subtree runs along an SRAM edge came out up to 0.8 ns later than the rest. Here each
# branch is measured on the parasitics loaded and moved towards the tree's target: a late branch loses
# delay stages in front of it, an early one gains one, and each SRAM and tile clock pin is moved towards
# its own target in the same way. New stages are named $balance_name with a number.

source flow/clock_procs.tcl
if {![info exists balance_name]} { set balance_name clk_balance_delay }
# The ECO's balance is the last, so it chains up to three stages in front of an early branch and moves an
# SRAM clock pin from 0.07 ns early: with one stage sized to the gap, an SRAM pin that lacked 0.42 ns got
# 0.28 ns and set the flat skew at 0.754 ns (run release-1). The balance on the global routes keeps one stage.
if {![info exists balance_chain]} { set balance_chain 0 }
# SETUP LIMITS
# With $balance_limits set, as in the ECO, a branch moves no further than its paths allow: later by no
# more than the setup slack of the paths that its sinks launch, earlier by no more than that of the paths
# that they take, each less $balance_reserve. Unlimited, the ECO's balance delayed an ingest read gate by
# 0.38 ns (release-3) and 0.42 ns (run top-route-26) where the read register's paths into its SRAM's data
# pins had 0.04 and 0.06 ns of setup slack, and they came out at -0.499 and -0.673 ns, which the ECO's
# sizing cannot recover. The reserve covers the balance's error on its own stages, which it measures before
# their nets have parasitics: a branch that it delayed came out up to 0.2 ns later than it had measured
# (run top-route-26, a flagger divisor gate, found by its hold miss at the fast corner).
if {![info exists balance_limits]} { set balance_limits 0 }
if {![info exists balance_reserve]} { set balance_reserve 0.2 }
# With $balance_add at 0 the balance only takes stages out or swaps them for faster ones: the ECO's second
# pass, which trims the overshoot of the first on its extracted parasitics.
if {![info exists balance_add]} { set balance_add 1 }
# PORT REGISTERS
# The port registers, the first register after each sample input and the last before each beam output,
# take the clock no earlier than the floor of their window (specification, Clock tree). In the trim pass a
# branch that holds one under $balance_port_floor may still gain stages, within its limits: the corner
# turn's and the stream receiver's port registers stayed at 4.336 ns, since their paths had no setup slack
# to give before the first pass moved the flagger's registers that take them (run top-route-29).
if {![info exists balance_port_floor]} { set balance_port_floor 0.0 }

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

# Worst setup slack (ns) of the paths that a set of sinks launches and of those that it takes, as
# {launch capture}: the slack at their output pins and at their input pins other than the clock's. A pin
# that the timer does not know is counted and passed over.
proc sink_slacks {insts} {
  global unknown_pins
  set launch 1e9
  set capture 1e9
  foreach inst $insts {
    set clock [expr {[[$inst getMaster] isBlock] ? [[clock_pin $inst] getMTerm] : [[$inst findITerm CLK] getMTerm]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getMTerm] eq $clock || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ni {SIGNAL RESET SCAN TIEOFF}} continue
      if {[$iterm isOutputSignal]} { set side launch } elseif {[$iterm isInputSignal]} { set side capture } else continue
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "" || $pin eq "NULL"} {
        incr unknown_pins
        continue
      }
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack]} continue
      set $side [expr {min([set $side], $slack)}]
    }
  }
  list $launch $capture
}
set unknown_pins 0

# How far (ns) a branch of these sinks may move later and earlier: unlimited without $balance_limits
proc branch_limits {insts} {
  global balance_limits balance_reserve
  if {!$balance_limits} { return {1e9 1e9} }
  lassign [sink_slacks $insts] launch capture
  list [expr {max(0.0, $launch - $balance_reserve)}] [expr {max(0.0, $capture - $balance_reserve)}]
}

# Moves a branch by offset (ns, late is positive) at the buffer in front of it, no more than $later later
# and $earlier earlier. A late branch loses the stages in front of its buffer, or has one swapped for a
# faster cell where taking it out would overshoot. A stage that overshoots a limit is put back.
proc move_branch {buffer offset name {later 1e9} {earlier 1e9} {add ""}} {
  global balance_log balance_add
  if {$add eq ""} { set add $balance_add }
  set start $offset
  set moved 0
  while {$offset > 0.1 && $earlier > 0.0} {
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set stage [$driver getInst]
    if {![regexp {^clk_(branch|gate|sram|tile|balance|route)_delay} [$stage getName]]} break
    set delay [expr {[arrival [$stage findITerm X]] - [arrival [$stage findITerm A]]}]
    if {$delay > $offset + 0.05 || $delay > $earlier} {
      set slow_master [[$stage getMaster] getName]
      set faster [dict get {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_4 ""} \
        $slow_master]
      if {$faster eq ""} break
      set before [arrival [$buffer findITerm X]]
      $stage swapMaster [[ord::get_db] findMaster $faster]
      set gained [expr {$before - [arrival [$buffer findITerm X]]}]
      if {$gained > $earlier} {
        $stage swapMaster [[ord::get_db] findMaster $slow_master]
        break
      }
      set offset [expr {$offset - $gained}]
      incr moved
      break
    }
    remove_stage $stage
    set offset [expr {$offset - $delay}]
    set earlier [expr {$earlier - $delay}]
    incr moved
  }
  global balance_chain
  if {!$add} {
    if {$moved} { lappend balance_log [format "%-48s %7.3f ns off, %7.3f ns moved" [$buffer getName] $start [expr {$start - $offset}]] }
    return $moved
  }
  if {!$balance_chain} {
    if {$offset < -0.1} {
      lassign [center_um $buffer] x y
      delay_pin [$buffer findITerm A] [expr {-$offset}] $name [expr {$x - 4}] $y
      incr moved
    }
    return $moved
  }
  # Each stage is measured once it is in, and the next one sized to what is still missing.
  set chained 0
  while {$offset < -0.07 && $chained < 3 && $later > 0.07} {
    lassign [center_um $buffer] x y
    set before [arrival [$buffer findITerm X]]
    set stage_name [expr {$chained ? "${name}_$chained" : $name}]
    delay_pin [$buffer findITerm A] [expr {min(-$offset, $later)}] $stage_name [expr {$x - 4 - 4 * $chained}] $y
    set added [expr {[arrival [$buffer findITerm X]] - $before}]
    if {$added > $later + 0.02} {
      remove_stage [[ord::get_db_block] findInst $stage_name]
      break
    }
    set offset [expr {$offset + $added}]
    set later [expr {$later - $added}]
    incr chained
    incr moved
  }
  if {$moved} { lappend balance_log [format "%-48s %7.3f ns off, %7.3f ns moved" [$buffer getName] $start [expr {$start - $offset}]] }
  return $moved
}
set balance_log {}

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
# A branch can move earlier only by the stages in front of its buffer. Where extraction leaves a branch
# later than that allows, the whole tree follows it up to $branch_follow above the target, rather than
# leave it on its own at the top of the spread, as long as the insertion stays under its cap.
set groups {}
foreach iterm $compute_flops {
  set gate [gate_of $iterm]
  dict lappend groups [expr {$gate eq "" ? [$iterm getNet] : [$gate findITerm CLK]}] $iterm
}
proc removable {buffer} {
  set total 0.0
  while {1} {
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set stage [$driver getInst]
    if {![regexp {^clk_(branch|gate|sram|tile|balance|route)_delay} [$stage getName]]} break
    set total [expr {$total + [arrival [$stage findITerm X]] - [arrival [$stage findITerm A]]}]
    set buffer $stage
  }
  return $total
}
set target $top_clock_insertion
dict for {branch flops} $groups {
  set pin [expr {[string match *dbITerm* $branch] ? $branch : [lindex $flops 0]}]
  set buffer [branch_buffer $pin]
  set floor [expr {[mean_arrival $flops] + [branch_lead $branch] - ($buffer eq "" ? 0.0 : [removable $buffer])}]
  set target [expr {max($target, min($floor - 0.05, $top_clock_insertion + $branch_follow))}]
}
puts [format "Clock balance: branch target %.3f ns" $target]

set port_registers {}
if {!$balance_add && $balance_port_floor > 0} {
  foreach pin [concat [get_fanout -from [get_ports s_axis_*] -endpoints_only -flat] \
                 [get_fanin -to [get_ports m_axis_beam_*] -startpoints_only -flat]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} { dict set port_registers [[$iterm getInst] getName] 1 }
  }
  if {![dict size $port_registers]} { error "no port registers found for the balance" }
}
proc early_port_register {flops} {
  global port_registers balance_port_floor
  foreach iterm $flops {
    if {[dict exists $port_registers [[$iterm getInst] getName]] && [arrival $iterm] < $balance_port_floor} { return 1 }
  }
  return 0
}
set port_branches 0

set index 0
set moved 0
set unmoved 0
dict for {branch flops} $groups {
  set offset [expr {[mean_arrival $flops] + [branch_lead $branch] - $target}]
  if {abs($offset) <= 0.1} continue
  set pin [expr {[string match *dbITerm* $branch] ? $branch : [lindex $flops 0]}]
  set buffer [branch_buffer $pin]
  if {$buffer eq ""} {
    incr unmoved
    continue
  }
  set add $balance_add
  if {!$add && $offset < -0.1 && [dict size $port_registers] && [early_port_register $flops]} {
    set add 1
    incr port_branches
  }
  incr moved [move_branch $buffer $offset ${balance_name}_[incr index] {*}[branch_limits [lmap iterm $flops { $iterm getInst }]] $add]
}
if {[dict size $port_registers]} { puts "Clock balance: $port_branches branches with port registers under [format %.2f $balance_port_floor] ns may gain stages" }

# SRAM CLOCK PINS
foreach sram [concat [macro_insts RM_IHPSG13_1P_64x64_*] [macro_insts RM_IHPSG13_1P_256x64_*]] {
  set pin [clock_pin $sram]
  set offset [expr {[arrival $pin] - ($target - $sram_clock_lead)}]
  set buffer [branch_buffer $pin]
  set early [expr {$balance_chain ? -0.07 : -0.1}]
  if {($offset >= $early && $offset <= 0.1) || $buffer eq ""} continue
  incr moved [move_branch $buffer $offset ${balance_name}_[incr index] {*}[branch_limits [list $sram]]]
}

# TILE CLOCK PINS
# The tile's flops see the clock the tile's own insertion after its pin.
set tile_report [open $tile_views/reports/clock_slow.txt]
set tile_insertion ""
foreach line [split [read $tile_report] "\n"] {
  if {[lindex $line 0] eq "clk" && [lindex $line 1] eq "slow" && [lindex $line 2] eq "flop"} { set tile_insertion [lindex $line 5] }
}
close $tile_report
if {$tile_insertion eq ""} { error "no slow flop insertion in $tile_views/reports/clock_slow.txt" }
foreach tile [macro_insts bfc_tile] {
  set pin [clock_pin $tile]
  set offset [expr {[arrival $pin] - ($target - $tile_insertion)}]
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  if {abs($offset) <= 0.1 || [$buffer getName] ne "clk_[$tile getName]"} continue
  incr moved [move_branch $buffer $offset ${balance_name}_[incr index] {*}[branch_limits [list $tile]]]
}
puts "Clock balance: $moved stages removed, swapped or added, $unmoved branches off target without a buffer of their own"
if {$balance_limits} {
  puts "Clock balance: branches moved, with the offset from their target and the move (slow corner, before extraction)"
  foreach line $balance_log { puts "  $line" }
  if {$unknown_pins} { puts "Clock balance: $unknown_pins sink pins unknown to the timer, passed over in the limits" }
}

# CLOCK FANOUT
# The tree stage leaves no clock buffer over eight loads, and this repeats the split for any that the
# balance made.
split_clock_buffers clkbuf* $clock_cluster_size
