source flow/common.tcl

if {$level ne "bfc_top"} { error "the SRAMs are in bfc_top, not in $level" }
if {[info exists ::env(DESIGN)]} {
  set design $::env(DESIGN)
} else {
  set design $build/1_synth.v
}
if {![file exists $design]} { error "no $design" }

# DESIGN
if {[file extension $design] eq ".odb"} {
  read_db $design
  read_timing slow
} else {
  read_physical
  read_timing slow
  read_verilog $design
  link_design $level
}
set block [ord::get_db_block]
puts "Checking $design: flops that reach an SRAM input must have no asynchronous reset"

# Register cells, by their masters, from the Liberty views
set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_property $cell ref_name] 1 }

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq $direction} { lappend found $iterm }
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Value that a net is tied to through buffers and inverters, or "" when it is not a constant
proc tied_value {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set source [driver $net]
    if {$source eq ""} { return "" }
    set master [[[$source getInst] getMaster] getName]
    switch -glob $master {
      sg13g2_tiehi { return 1 }
      sg13g2_tielo { return 0 }
      sg13g2_buf_* - sg13g2_dlygate* { set net [[[$source getInst] findITerm A] getNet] }
      sg13g2_inv_* {
        set value [tied_value [[[$source getInst] findITerm A] getNet]]
        return [expr {$value eq "" ? "" : !$value}]
      }
      default { return "" }
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# BACKWARD CONES OF THE SRAM INPUTS
set sram_pins {A_ADDR A_DIN A_MEN A_WEN A_REN A_BM}
set srams [concat [macro_insts RM_IHPSG13_1P_64x64_*] [macro_insts RM_IHPSG13_1P_256x64_*]]
if {[llength $srams] != 13} { error "expected 13 SRAMs, found [llength $srams]" }

set flops [dict create]       ;# flop name: one SRAM pin that it reaches
set ports {}
set opaque {}
set pin_count 0
set per_sram [dict create]
foreach sram $srams {
  set own [dict create]
  foreach iterm [signal_iterms $sram INPUT] {
    set pin [[$iterm getMTerm] getName]
    if {[lsearch -exact $sram_pins [regsub {\[.*} $pin ""]] < 0} continue
    incr pin_count
    set target "[$sram getName]/$pin"
    set pending [list [$iterm getNet]]
    set seen [dict create]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
      set source [driver $net]
      if {$source eq ""} continue
      set inst [$source getInst]
      set name [$inst getName]
      if {[[$inst getMaster] isBlock]} {
        lappend opaque "$name/[[$source getMTerm] getName] to $target"
      } elseif {[dict exists $registers [[$inst getMaster] getName]]} {
        if {![dict exists $flops $name]} { dict set flops $name $target }
        dict set own $name 1
      } else {
        foreach input [signal_iterms $inst INPUT] { lappend pending [$input getNet] }
      }
    }
  }
  dict set per_sram [$sram getName] [dict size $own]
}
set ports [lsort -unique $ports]
puts "[llength $srams] SRAMs, $pin_count input pins, [dict size $flops] flops and [llength $ports] ports in their cones"
dict for {name count} $per_sram { puts [format "  %-36s %4d flops" $name $count] }
if {[llength $ports]} { puts "Ports: $ports" }

# RESET PINS OF THOSE FLOPS
# A flop passes when every asynchronous reset or set pin is tied inactive, or when its cell has none.
set offenders {}
set tied 0
set without 0
dict for {name target} $flops {
  set inst [$block findInst $name]
  set async 0
  foreach {pin inactive} {RESET_B 1 SET_B 1} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    incr async
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend offenders "$name $pin unconnected, reaches $target"
    } elseif {[tied_value $net] ne $inactive} {
      set source [driver $net]
      set from [expr {$source eq "" ? "no driver" : "[[$source getInst] getName]/[[$source getMTerm] getName]"}]
      lappend offenders "$name $pin on [$net getName] ($from), reaches $target"
    } else {
      incr tied
    }
  }
  if {!$async} { incr without }
}
puts "$tied reset pins tied inactive, $without flops of cells without reset"

set failed 0
dict for {name count} $per_sram {
  if {$count == 0} {
    puts "FAIL  no flop found in the input cone of $name"
    set failed 1
  }
}
foreach line $opaque {
  puts "FAIL  macro output, not checked inside: $line"
  set failed 1
}
foreach line $offenders {
  puts "FAIL  $line"
  set failed 1
}
if {$failed} {
  puts "SRAM RESET QUERY FAIL: [llength $offenders] flops with a reset reach an SRAM input"
  exit 1
}
puts "SRAM RESET QUERY PASS"
