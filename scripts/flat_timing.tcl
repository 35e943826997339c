proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

proc need {path} {
  if {![file isfile $path]} { error "missing $path" }
  return $path
}

# CORNER AND MODE
array set kit_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
set corner [setting CORNER slow]
set mode [setting MODE func]
if {![info exists kit_corner($corner)]} { error "CORNER must be slow or fast, not $corner" }
if {$mode ni {func shift}} { error "MODE must be func or shift, not $mode" }
set corner_name $kit_corner($corner)

# INPUTS
# The sign-off run writes each level's final netlist and its parasitics for every corner. Slow is extracted
# with maximum RC and fast with minimum RC.
set top_netlist [need [setting TOP_NETLIST build/signoff/bfc_top/layout/final.v]]
set tile_netlist [need [setting TILE_NETLIST build/signoff/bfc_tile/layout/final.v]]
set top_spef [need [setting TOP_SPEF build/signoff/bfc_top/parasitics/$corner_name.spef]]
set tile_spef [need [setting TILE_SPEF build/signoff/bfc_tile/parasitics/$corner_name.spef]]
set clocks [setting CLOCKS propagated]
if {$clocks ni {propagated ideal}} { error "CLOCKS must be propagated or ideal, not $clocks" }
puts "Flat timing, mode $mode, corner $corner_name, $clocks clocks"
puts "  top  $top_netlist, $top_spef"
puts "  tile $tile_netlist, $tile_spef"

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty [need $platform/lib/sg13g2_stdcell_$corner_name.lib]
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty [need $sram_views/lib/${sram}_$sram_corner($corner).lib]
}

# NETLISTS
read_verilog $tile_netlist
read_verilog $top_netlist
link_design bfc_top
set tiles [get_cells u_tile*]
if {[llength $tiles] != 4} { error "expected u_tile0 to u_tile3, found [llength $tiles] tile instances" }
foreach tile $tiles {
  if {![get_property $tile is_hierarchical] || [get_property $tile ref_name] ne "bfc_tile"} {
    error "[get_full_name $tile] is not an instance of the tile's netlist"
  }
}

# PARASITICS
# The sign-off run writes '|' as the divider when a flat name holds a slash, so the divider is taken from
# each file's header.
proc read_parasitics {} {
  global top_spef tile_spef
  foreach {spef path} [list $top_spef {} $tile_spef u_tile0 $tile_spef u_tile1 $tile_spef u_tile2 $tile_spef u_tile3] {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
    sta::set_path_divider /
  }
}
read_parasitics

# CONSTRAINTS
# The top's SDC measures the mean clock arrival of the port registers while it is read, so the parasitics
# come first and the clocks are propagated in it once the tree is built.
set ::env(MODE) $mode
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc constraints/bfc_top.sdc
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

# The SDC's set_load is timed only once the parasitics are read again. A second read with no timing update
# before it adds every network to the first one, which doubles the wire capacitance.
sta::worst_slack_cmd max
read_parasitics
if {[info exists load_only]} return

# ANNOTATION
set failures 0
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no counts:\n$annotation"
}

# A driver with no load has no net to annotate: the tree's dummy loads and an unstitched scan input.
proc has_loads {name} {
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    return [expr {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 0}]
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net in {"" NULL}} { return 0 }
  expr {[llength [get_pins -quiet -of_objects $net]] > 1 || [get_ports -quiet [get_full_name $net]] ne ""}
}

# Drivers are listed one space in, and under a partly annotated driver its loads that lack parasitics two.
set missing {}
set idle 0
set partial_names {}
set section missing
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    if {$section eq "partial"} {
      lappend partial_names $name
    } elseif {[has_loads $name]} {
      lappend missing $name
    } else {
      incr idle
    }
  }
}
if {[llength $missing] + $idle != $unannotated || [llength $partial_names] != $partial} {
  error "report_parasitic_annotation named other drivers than it counted"
}
puts [format "%-24s %d unannotated, %d partially annotated drivers, %d drivers without loads left out" \
  parasitics [llength $missing] $partial $idle]
foreach name [lrange $missing 0 9] { puts "  unannotated $name" }
foreach name [lrange $partial_names 0 9] { puts "  partially   $name" }
if {[llength $missing] || $partial} { incr failures }

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_report [string trim [sta::redirect_string_end]]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained_report -> unconstrained
if {$unconstrained_report ne "" && !$unconstrained} { error "check_setup gave no count:\n$unconstrained_report" }
set by_pin {}
foreach line [lrange [split $unconstrained_report "\n"] 1 end] {
  dict incr by_pin [lindex [split [string trim $line] /] end]
}
puts [string trimright [format "%-24s %d  %s" "unconstrained endpoints" $unconstrained $by_pin]]
if {$unconstrained} {
  puts [join [lrange [split $unconstrained_report "\n"] 1 10] "\n"]
  incr failures
}

# SLACK
proc ns {seconds} { sta::time_sta_ui $seconds }
foreach {check side} {setup max hold min} {
  set worst [ns [sta::worst_slack_cmd $side]]
  set total [ns [sta::total_negative_slack_cmd $side]]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set where ""
  if {$path ne ""} {
    set where "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
  puts [format "%-24s wns %8.3f ns  tns %10.3f ns  %s" "$check $mode $corner" $worst $total $where]
  if {$worst < 0} { incr failures }
}

if {$failures} {
  puts "FAIL  flat timing, mode $mode, corner $corner_name: $failures of 4 checks missed"
  exit 1
}
puts "PASS  flat timing, mode $mode, corner $corner_name"
