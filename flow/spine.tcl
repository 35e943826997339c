# SPINE CONNECTIONS
# A register that drives a tile input, or takes a tile output, sits in line with the tile pin, with any
# buffer or hold cell of the connection on the same line. The placer put them beside the pin, but a few
# microns off to one side, which on connections of 16 to 45 um made the routes jog past 1.3 times their
# length.
proc is_chain_cell {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  string match sg13g2_*df* [[$inst getMaster] getName]
}

# Loads of a net other than antenna diodes
proc net_loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }
}

# The cells of one connection from the tile pin outward, ending at its register, or "" where the connection
# has logic or more than one load on the way. A register that feeds several tiles stays where the placer put
# it, among its own logic.
proc spine_chain {pin} {
  set cells {}
  set net [$pin getNet]
  if {[$pin isInputSignal]} {
    while {1} {
      if {[llength [net_loads $net]] != 1} { return "" }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { return "" }
      set inst [$driver getInst]
      lappend cells $inst
      if {[is_register $inst]} { return $cells }
      if {![is_chain_cell $inst]} { return "" }
      set net [[$inst findITerm A] getNet]
    }
  }
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1} { return "" }
    set inst [[lindex $loads 0] getInst]
    lappend cells $inst
    if {[is_register $inst]} { return $cells }
    if {![is_chain_cell $inst] || [[$inst getMaster] isBlock]} { return "" }
    set net [[$inst findITerm X] getNet]
  }
}

proc align_spine {} {
  set block [ord::get_db_block]
  set moved 0
  foreach tile [macro_insts bfc_tile] {
    foreach pin [$tile getITerms] {
      if {![regexp {^(feed_|weight_|drain_|pbeam_)} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
      set chain [spine_chain $pin]
      if {$chain eq ""} continue
      set box [$pin getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach inst $chain {
        if {[$inst getPlacementStatus] in {FIRM LOCKED}} continue
        lassign [$inst getLocation] x y
        set x [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
        if {$x == [lindex [$inst getLocation] 0]} continue
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  puts "Spine connections: $moved cells moved in line with their tile pins"
  return $moved
}
