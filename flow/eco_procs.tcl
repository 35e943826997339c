# Shared by the two parts of the top's ECO (flow/eco_clock.tcl and flow/eco.tcl)

# Each net's pins, with their places and cells, so that the nets whose wires no longer fit can be found
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
    }]
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Each cell's place and master, and a legalization that moves only the cells that differ from them. Letting
# the neighbours of 552 hold buffers move too sent 4,500 nets back to the router, and some came back with
# detours several times their length.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

proc legalize_changed {places} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Wires of nets whose pins changed, moved or were sized go, so that the router takes those nets again.
# Returns how many.
proc destroy_changed_wires {before} {
  set changed 0
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
  }
  return $changed
}
