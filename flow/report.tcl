source flow/common.tcl

set stage $::env(STAGE)
load_stage $stage
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

# SETUP AND HOLD
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_hold.txt

# Start, end, slack and logic depth of the worst setup paths
set paths [open $reports/${stage}_paths.txt w]
puts $paths [format "%-8s %-6s %-60s %s" slack depth startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell ni $cells} { lappend cells $cell }
  }
  puts $paths [format "%-8.3f %-6d %-60s %s" [get_property $path slack] [expr {[llength $cells] - 1}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $paths

# SUMMARY
proc ns {seconds} { sta::time_sta_ui $seconds }
set summary [open $reports/${stage}_summary.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
  if {[llength $worst]} {
    puts $summary [format "setup wns %-12s %8.3f ns" $name [get_property [lindex $worst 0] slack]]
  }
}
puts $summary [format "setup wns %-12s %8.3f ns" all [ns [sta::worst_slack_cmd max]]]
puts $summary [format "setup tns %-12s %8.3f ns" all [ns [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold wns  %-12s %8.3f ns" all [ns [sta::worst_slack_cmd min]]]
puts $summary [format "hold tns  %-12s %8.3f ns" all [ns [sta::total_negative_slack_cmd min]]]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
sta::redirect_file_append_begin $reports/${stage}_summary.txt
report_design_area
report_cell_usage
sta::redirect_file_end
exec cat $reports/${stage}_summary.txt >@ stdout

# PICTURE
write_def $build/$stage.def
set lefs [list $tech_lef $cell_lef]
if {$level eq "bfc_top"} {
  foreach sram $srams { lappend lefs $sram_views/lef/$sram.lef }
  lappend lefs $tile_views/bfc_tile.lef
}
# KLayout reads relative LEF paths from the DEF's folder.
set lefs [lmap lef $lefs { file normalize $lef }]
exec klayout -zz -r flow/image.py -rd design=$build/$stage.def -rd lefs=[join $lefs ,] \
  -rd picture=$reports/$stage.png -rd width=1600
