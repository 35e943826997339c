if {![info exists ::env(DESIGN)]} { error "DESIGN must name the netlist or database" }
set design $::env(DESIGN)
if {![file exists $design]} { error "no $design" }
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# DESIGN
# The tile's timing views are not read, so that the query runs on the synthesized top before the tile is
# routed. The tile has no Liberty cell then, and a cone that meets it fails.
if {[file extension $design] eq ".odb"} {
  read_db $design
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_views/lib/${sram}_slow_1p08V_125C.lib
}
if {[file extension $design] ne ".odb"} {
  read_verilog $design
  link_design bfc_top
}
puts "Checking $design: registers that form the weight SRAM command must not be cleared asynchronously"

# CELL CLASSES
# Each master is classed from its Liberty timing arcs: the pins that its clock samples, its asynchronous
# set and clear pins, its clock pins and its scan pins.
set register_masters [dict create]
foreach cell [all_registers -cells] { dict set register_masters [get_property $cell ref_name] 1 }
set classes [dict create]

proc port_names {ports} { lsort -unique [lmap port $ports { $port name }] }

proc class_of {inst} {
  global classes register_masters
  set master [get_property $inst ref_name]
  if {[dict exists $classes $master]} { return [dict get $classes $master] }
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    set class [dict create kind none]
  } else {
    set checked {}
    set async {}
    set clocks {}
    set other 0
    foreach arcs [$cell timing_arc_sets] {
      switch -- [$arcs role] {
        setup { lappend checked [$arcs to] }
        "Reg Set/Clr" { lappend async [$arcs from] }
        "Reg Clk to Q" - "Latch En to Q" { lappend clocks [$arcs from] }
        combinational - "tristate enable" - "tristate disable" - hold - recovery - removal - width - "Latch D to Q" {}
        default { incr other }
      }
    }
    set scan_enable ""
    set scan_input ""
    set test [$cell test_cell]
    if {$test ne "NULL"} {
      set ports [$test liberty_port_iterator]
      while {[$ports has_next]} {
        set port [$ports next]
        switch -- [$port scan_signal_type] {
          enable { set scan_enable [$port name] }
          input { set scan_input [$port name] }
        }
      }
      $ports finish
    }
    if {[get_property $inst is_memory]} {
      set kind memory
    } elseif {$other} {
      set kind unknown
    } elseif {[dict exists $register_masters $master]} {
      set kind register
    } elseif {[llength $checked]} {
      set kind gate
    } else {
      set kind logic
    }
    set class [dict create kind $kind checked [port_names $checked] async [port_names $async] \
      clocks [port_names $clocks] scan_enable $scan_enable scan_input $scan_input]
  }
  dict set classes $master $class
  return $class
}

proc inst_pins {inst names} {
  set found {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] in $names} { lappend found $pin }
  }
  return $found
}

proc constant {pin} { expr {[sta::pin_sim_logic_value $pin] in {0 1}} }

# BACKWARD CONE
# From the given load pins through logic cells to the registers and ports that drive them. Pins held
# constant are not followed. Returns the registers and what could not be classed.
proc cone {pins {stop register}} {
  set pending $pins
  set seen [dict create]
  set found [dict create]
  set problems {}
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[constant $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      lappend problems "[get_full_name $pin] unconnected"
      continue
    }
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    set drivers 0
    set unknown {}
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} {
        dict set found [get_full_name $port] [list port $port]
        incr drivers
      }
    }
    foreach source [get_pins -quiet -of_objects $net] {
      set direction [get_property $source direction]
      if {$direction eq "input" || $direction eq "internal"} continue
      incr drivers
      set inst [get_cells -of_objects $source]
      set name [get_full_name $inst]
      set kind [dict get [class_of $inst] kind]
      if {$direction ne "output"} {
        lappend unknown "[get_full_name $source] ($direction, [get_property $inst ref_name])"
      } elseif {$kind eq $stop} {
        dict set found $name [list $kind $inst]
      } elseif {$kind eq "logic"} {
        lappend pending {*}[get_pins -of_objects $inst -filter "direction == input"]
      } else {
        lappend problems "[get_full_name $source] ($kind, [get_property $inst ref_name])"
      }
    }
    if {$drivers == [llength $unknown]} {
      lappend problems "[get_full_name $net] has no known driver [join $unknown {, }]"
    }
  }
  return [list $found $problems]
}

# ASYNCHRONOUSLY CLEARED REGISTERS
# Before the function mode's case analysis, so that only tie cells count as constant: a reset or set pin
# that is held off only by the test mode is still a reset.
set registers [dict create]
set cleared [dict create]
set reset_pins {}
foreach inst [all_registers -cells] {
  set class [class_of $inst]
  if {[dict get $class kind] ne "register"} continue
  dict set registers [get_full_name $inst] $inst
  foreach pin [inst_pins $inst [dict get $class async]] {
    if {[constant $pin]} continue
    dict lappend cleared [get_full_name $inst] "[get_property $pin lib_pin_name] on [get_full_name [get_nets -of_objects $pin]]"
    lappend reset_pins $pin
  }
}

# The reset synchronizers are the registers that drive reset pins.
lassign [cone $reset_pins] found problems
set synchronizers [dict filter $found script {name entry} { expr {[lindex $entry 0] eq "register"} }]
foreach line $problems { puts "FAIL  reset tree: $line" }
puts "[dict size $registers] registers, [dict size $cleared] cleared asynchronously,\
  [dict size $synchronizers] reset synchronizers: [lsort [dict keys $synchronizers]]"
set failed [expr {[llength $problems] > 0}]

# FUNCTION MODE
set ::env(MODE) func
read_sdc constraints/bfc_top.sdc

# COMMAND OF EACH SRAM
# The command registers are those in the cones of the non-constant pins that the SRAM clock samples, the
# clock gates those on their clocks. A register's scan input is followed unless its scan enable is held
# off. A reset synchronizer may reach the enable and write-enable registers only: that is their
# synchronous clear, and whichever of the two it clears first, the SRAM writes no word.
set clear_groups {A_MEN A_WEN A_REN}

proc check_sram {sram} {
  global registers cleared synchronizers clear_groups
  set result [dict create problems {} offenders {} cleared {} cleared_by_reset {} commands 0 gates {} sources 0]
  set groups [dict create]
  set class [class_of $sram]
  if {[dict get $class kind] ne "memory"} { error "[get_full_name $sram] is no SRAM" }
  foreach pin [inst_pins $sram [dict get $class checked]] {
    if {[constant $pin]} continue
    set group [regsub {\[.*} [get_property $pin lib_pin_name] ""]
    lassign [cone [list $pin]] found problems
    dict lappend result problems {*}$problems
    dict for {name entry} $found {
      lassign $entry kind -
      if {$kind eq "port"} {
        dict lappend result problems "port $name reaches [get_full_name $pin]"
      } else {
        dict lappend groups $name $group
      }
    }
  }
  dict set result commands [dict size $groups]

  set gates [dict create]
  set sources [dict create]
  dict for {name own} $groups {
    set inst [dict get $registers $name]
    set class [class_of $inst]
    if {[dict exists $cleared $name]} {
      dict lappend result offenders "command register $name cleared asynchronously\
        ([join [dict get $cleared $name] {, }])"
    }
    lassign [cone [inst_pins $inst [dict get $class clocks]] gate] found problems
    dict lappend result problems {*}$problems
    dict for {gate entry} $found {
      if {[lindex $entry 0] eq "gate"} { dict set gates $gate [lindex $entry 1] }
    }
    set data [dict get $class checked]
    set enable [inst_pins $inst [dict get $class scan_enable]]
    if {[llength $enable] && [sta::pin_sim_logic_value [lindex $enable 0]] eq "0"} {
      set data [lsearch -all -inline -not -exact $data [dict get $class scan_input]]
    }
    dict set sources $name [list [lsort -unique $own] [inst_pins $inst $data]]
  }
  dict for {gate inst} $gates {
    dict set sources $gate [list gate [inst_pins $inst [dict get [class_of $inst] checked]]]
  }
  dict set result gates [dict keys $gates]

  set reached [dict create]
  dict for {target entry} $sources {
    lassign $entry own pins
    lassign [cone $pins] found problems
    dict lappend result problems {*}$problems
    dict for {name source} $found {
      dict set reached $name 1
      if {[lindex $source 0] eq "port"} {
        dict lappend result problems "port $name reaches $target"
      } elseif {[dict exists $cleared $name]} {
        set clear [dict exists $synchronizers $name]
        foreach group $own { if {$group ni $clear_groups} { set clear 0 } }
        if {$clear} {
          dict set result cleared_by_reset $name 1
          continue
        }
        dict set result cleared $name 1
        dict lappend result offenders "$name ([join [dict get $cleared $name] {, }]) reaches $target"
      }
    }
  }
  dict set result sources [dict size $reached]
  dict set result groups [lsort -unique [concat {*}[dict values $groups]]]
  return $result
}

set srams {}
set weight_srams {}
set offenders 0
foreach sram [get_cells *] {
  if {[dict get [class_of $sram] kind] eq "memory"} { lappend srams $sram }
}
foreach sram [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $srams] {
  set name [get_full_name $sram]
  set weight [string match u_weight_store.* $name]
  set result [check_sram $sram]
  puts [format "  %-36s %3d command registers, %3d registers in their cones, %3d of them async-cleared%s" \
    $name [dict get $result commands] [dict get $result sources] [dict size [dict get $result cleared]] \
    [expr {$weight ? "" : " (not judged)"}]]
  if {!$weight} continue
  lappend weight_srams $name
  set offenders [dict size [dict get $result cleared]]
  puts "  command pins: [dict get $result groups]; clock gates: [dict get $result gates]"
  foreach synchronizer [dict keys [dict get $result cleared_by_reset]] {
    puts "  reset synchronizer $synchronizer reaches the enable and write-enable registers only"
  }
  foreach line [concat [dict get $result problems] [dict get $result offenders]] {
    puts "FAIL  $line"
    set failed 1
  }
  if {[dict get $result commands] == 0} {
    puts "FAIL  no command register found for $name"
    set failed 1
  }
  if {[llength [dict get $result gates]] == 0} {
    puts "FAIL  no clock gate found on the command registers of $name"
    set failed 1
  }
}
if {[llength $weight_srams] != 1} {
  puts "FAIL  expected one weight SRAM, found [llength $weight_srams]"
  set failed 1
}
if {$failed} {
  puts "WEIGHT SRAM RESET QUERY FAIL: $offenders async-cleared registers reach the weight SRAM command"
  exit 1
}
puts "WEIGHT SRAM RESET QUERY PASS"
