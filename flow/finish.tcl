source flow/common.tcl

# The routed database in, and the name of the final one: 5_route and 6_final, or an ECO's
set input 5_route
set output 6_final
if {[info exists ::env(FINISH_IN)]} { set input $::env(FINISH_IN) }
if {[info exists ::env(FINISH_OUT)]} { set output $::env(FINISH_OUT) }

read_db $build/$input.odb
read_timing {slow fast}
set block [ord::get_db_block]
set reports $build/reports
global_connect
check_placement -verbose

# DATABASE AND NETLISTS
# Written before extraction, which drops the router's patches.
save_stage $output
write_def $build/$output.def
write_verilog $build/$output.v
write_verilog -include_pwr_gnd $build/${output}_power.v

# PARASITICS
# One extraction with the kit's nominal rules. The slow and fast corners scale its capacitance by the
# spread of the kit's max and min rule sets, as the sign-off extraction does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/${output}_typ.spef
set spef [read [open $build/${output}_typ.spef]]
foreach {corner scale} {slow 1.12 fast 0.88} {
  set out [open $build/${output}_$corner.spef w]
  puts -nonewline $out [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
  close $out
}
foreach corner {slow fast} { read_spef -corner $corner $build/${output}_$corner.spef }
set ::clock_tree_built 1
read_constraints

# REPORTS
source flow/clock_report.tcl
clock_report $reports/${output}_clock.txt
set summary [open $reports/${output}_summary.txt w]
foreach corner {slow fast} {
  foreach {side name} {max setup min hold} {
    puts $summary [format "%-5s %-4s wns %8.3f ns  tns %9.3f ns" $name $corner \
      [sta::worst_slack -$side -corner $corner] [sta::total_negative_slack -$side -corner $corner]]
  }
}
close $summary
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $reports/${output}_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $reports/${output}_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${output}_electrical.txt
sta::redirect_file_append_begin $reports/${output}_summary.txt
report_design_area
report_cell_usage
sta::redirect_file_end
check_antennas -report_file $reports/${output}_antenna.rpt
exec cat $reports/${output}_summary.txt >@ stdout

# GDS
set lefs [list $tech_lef $cell_lef]
set gds [list $platform/gds/sg13g2_stdcell.gds]
if {$level eq "bfc_top"} {
  foreach sram $srams {
    lappend lefs $sram_views/lef/$sram.lef
    lappend gds $sram_views/gds/$sram.gds
  }
  lappend lefs $tile_views/bfc_tile.lef
  lappend gds $tile_views/6_final.gds
}
exec klayout -zz -r flow/stream.py -rd design=$level -rd design_def=[file normalize $build/$output.def] \
  -rd lefs=[join [lmap lef $lefs { file normalize $lef }] ,] -rd gds=[join [lmap file $gds { file normalize $file }] ,] \
  -rd tech=$platform/sg13g2.lyt -rd layer_map=$platform/sg13g2.map -rd output=[file normalize $build/$output.gds.partial] >@ stdout 2>@ stderr
file rename -force $build/$output.gds.partial $build/$output.gds
