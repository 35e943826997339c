source flow/common.tcl

load_stage 2_1_floorplan

# The first stage of a synchronizer stays a plain flop, so that no chain passes through it.
set kept {}
foreach pattern $sync_first_stages {
  foreach inst [get_cells -quiet $pattern] { lappend kept $inst }
}
if {[llength $kept]} { set_dont_touch $kept }
scan_replace
if {[llength $kept]} { unset_dont_touch $kept }

file mkdir $build/reports
set report [open $build/reports/scan.txt w]
set scan 0
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  }
}
puts $report "scan flops   $scan"
puts $report "plain flops  [llength $plain]"
foreach name [lsort $plain] { puts $report "  $name" }
close $report
puts "Scan: $scan scan flops, [llength $plain] plain flops"

save_stage 2_2_scan
