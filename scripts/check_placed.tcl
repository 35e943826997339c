# Gate after global placement: fails on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply.
source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_1_global_place"}]
set failures {}
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.sdc"}]

proc driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return 1 }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} { return 1 }
  }
  return 0
}

read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/$stage.odb"}]
read_timing slow

# CONSTRAINTS
# OpenSTA only warns when a name matches nothing, so the SDC is read with its
# warnings captured and counted.
foreach mode {func shift} {
  set ::env(MODE) $mode
  sta::redirect_string_begin
  read_sdc $sdc_file
  set text [sta::redirect_string_end]
  set misses 0
  foreach line [split $text \n] {
    if {[regexp {WARNING} $line] && [regexp {not found|matched no|no objects|no matching} $line]} {
      puts "  $mode: $line"
      incr misses
    }
  }
  if {$misses} { lappend failures "$mode: $misses constraint(s) match nothing" }

  # ENDPOINTS
  # Scan data and enable pins have no driver until the chains are stitched after
  # placement; those alone are left out, and counted.
  set floating [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {SCD SCE}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![driven $net]} { dict set floating [string map {\\ {}} "[$inst getName]/$pin"] 1 }
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set report [sta::redirect_string_end]
  set unstitched 0
  set unconstrained {}
  foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {[dict exists $floating [string map {\\ {}} $name]]} {
      incr unstitched
    } else {
      lappend unconstrained $name
    }
  }
  if {$unstitched} { puts "note: $mode: $unstitched scan pins are not stitched yet" }
  if {[llength $unconstrained]} {
    lappend failures "$mode: [llength $unconstrained] unconstrained endpoint(s): [lrange $unconstrained 0 4]"
  }
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} { lappend failures "macro $name is not placed"; continue }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "$net: $message" }
}

puts "$level $stage: [llength $macros] macros, [llength $failures] failure(s)"
set supply [lsearch -all -inline -glob $failures "supply pin *"]
foreach failure [lsearch -all -inline -not -glob $failures "supply pin *"] { puts "FAIL  $failure" }
foreach failure [lrange $supply 0 9] { puts "FAIL  $failure" }
if {[llength $supply] > 10} { puts "FAIL  ... and [expr {[llength $supply] - 10}] more unconnected supply pins" }
if {[llength $failures]} { exit 1 }
