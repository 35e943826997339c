proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

proc need {path} {
  if {![file isfile $path]} { error "missing $path" }
  return $path
}

set abstract [need [setting ABSTRACT build/bfc_tile/bfc_tile.lef]]
set tile_db [need [setting TILE_DB build/bfc_tile/6_final.odb]]
set top_db [need [setting TOP_DB build/bfc_top/7_final.odb]]
set fresh [setting FRESH_ABSTRACT build/checks/bfc_tile_final.lef]
set tech_lef [need $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
puts "Tile abstract $abstract against $tile_db and $top_db"

# Size, every pin shape and every obstruction of a master, in database units
proc shape {box} {
  set layer [expr {[$box isVia] ? [[$box getTechVia] getName] : [[$box getTechLayer] getName]}]
  return "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# The abstract gives clk USE SIGNAL, and OpenROAD marks the pin CLOCK in the top's copy of the master once
# the clock is defined, so a clock pin counts as a signal.
proc describe {master} {
  set lines [list "size [$master getWidth] [$master getHeight]"]
  foreach mterm [$master getMTerms] {
    set use [expr {[$mterm getSigType] eq "CLOCK" ? "SIGNAL" : [$mterm getSigType]}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend lines "pin [$mterm getName] [$mterm getIoType] $use [shape $box]"
      }
    }
  }
  foreach box [$master getObstructions] { lappend lines "obstruction [shape $box]" }
  return [lsort $lines]
}

proc lef_master {path} {
  global tech_lef
  set db [odb::dbDatabase_create]
  odb::read_lef $db $tech_lef
  odb::read_lef $db $path
  set master [$db findMaster bfc_tile]
  if {$master eq "NULL"} { error "$path has no bfc_tile" }
  return $master
}

set failures 0
proc compare {label expected actual} {
  global failures
  set missing {}
  set extra {}
  foreach line $expected { if {$line ni $actual} { lappend missing $line } }
  foreach line $actual { if {$line ni $expected} { lappend extra $line } }
  if {![llength $missing] && ![llength $extra]} {
    puts "PASS  $label: [llength $expected] items equal"
    return
  }
  puts "FAIL  $label: [llength $missing] missing, [llength $extra] extra"
  foreach line [lrange $missing 0 4] { puts "  missing $line" }
  foreach line [lrange $extra 0 4] { puts "  extra   $line" }
  incr failures
}

# FRESH ABSTRACT
# Written from the final tile as the flow writes it.
read_db $tile_db
file mkdir [file dirname $fresh]
write_abstract_lef -bloat_occupied_layers $fresh
set used [describe [lef_master $abstract]]
set final [describe [lef_master $fresh]]
set counts {pin 0 obstruction 0}
foreach line $used { dict incr counts [lindex $line 0] }
lassign [lindex $used [lsearch $used size*]] - width height
set dbu [[ord::get_db] getDbuPerMicron]
puts [format "Abstract: %.2f x %.2f um, %d pin shapes, %d obstructions" [expr {double($width) / $dbu}] \
  [expr {double($height) / $dbu}] [dict get $counts pin] [dict get $counts obstruction]]
compare "abstract against the final tile's" $final $used

# PINS OF THE TILE DATABASE
set block [ord::get_db_block]
set origin_x [[$block getDieArea] xMin]
set origin_y [[$block getDieArea] yMin]
set tile_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend tile_pins [format "%s %s %d %d %d %d" [$bterm getName] [[$box getTechLayer] getName] \
        [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] \
        [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
    }
  }
}
set abstract_pins {}
foreach line $used {
  if {[lindex $line 0] ne "pin" || [lindex $line 3] in {POWER GROUND}} continue
  lappend abstract_pins [join [lreplace [lrange $line 1 end] 1 2] " "]
}
compare "abstract pins against the tile database's" [lsort $tile_pins] [lsort $abstract_pins]

# INSTANCES AT THE TOP
set top [odb::dbDatabase_create]
odb::read_db $top $top_db
set top_block [[$top getChip] getBlock]
set top_dbu [$top getDbuPerMicron]
set expected {u_tile0 R0 u_tile1 R0 u_tile2 MX u_tile3 MX}
set masters {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    dict lappend masters [[$inst getMaster] getName] [$inst getName]
  }
}
puts "Blocks at the top: $masters"
if {[dict keys $masters] ne "bfc_tile" || [lsort [dict get $masters bfc_tile]] ne [dict keys $expected]} {
  puts "FAIL  one master: the top's blocks are not u_tile0 to u_tile3 of bfc_tile alone"
  incr failures
}
dict for {name orientation} $expected {
  set inst [$top_block findInst $name]
  if {$inst eq "NULL"} {
    puts "FAIL  $name is missing at the top"
    incr failures
    continue
  }
  lassign [$inst getLocation] x y
  set placed [$inst getOrient]
  puts [format "%-8s %-4s at %.2f %.2f um" $name $placed [expr {double($x) / $top_dbu}] \
    [expr {double($y) / $top_dbu}]]
  if {$placed ne $orientation} {
    puts "FAIL  $name is $placed, not $orientation"
    incr failures
  }
}
compare "top's tile master against the abstract" $used [describe [$top findMaster bfc_tile]]

if {$failures} {
  puts "FAIL  tile abstract: $failures of its checks missed"
  exit 1
}
puts "PASS  tile abstract"
