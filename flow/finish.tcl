source flow/common.tcl

read_db $build/5_route.odb
read_timing {slow fast}
set block [ord::get_db_block]
set reports $build/reports
global_connect
check_placement -verbose

# DATABASE AND NETLISTS
# Written before extraction, which drops the router's patches.
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_power.v

# PARASITICS
# One extraction with the kit's nominal rules. The slow and fast corners scale its capacitance by the
# spread of the kit's max and min rule sets, as the sign-off extraction does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_final_typ.spef
set spef [read [open $build/6_final_typ.spef]]
foreach {corner scale} {slow 1.12 fast 0.88} {
  set out [open $build/6_final_$corner.spef w]
  puts -nonewline $out [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
  close $out
}
foreach corner {slow fast} { read_spef -corner $corner $build/6_final_$corner.spef }
set ::clock_tree_built 1
read_constraints

# REPORTS
source flow/clock_report.tcl
clock_report $reports/6_final_clock.txt
set summary [open $reports/6_final_summary.txt w]
foreach corner {slow fast} {
  foreach {side name} {max setup min hold} {
    puts $summary [format "%-5s %-4s wns %8.3f ns  tns %9.3f ns" $name $corner \
      [sta::worst_slack -$side -corner $corner] [sta::total_negative_slack -$side -corner $corner]]
  }
}
close $summary
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $reports/6_final_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $reports/6_final_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
sta::redirect_file_append_begin $reports/6_final_summary.txt
report_design_area
report_cell_usage
sta::redirect_file_end
check_antennas -report_file $reports/6_final_antenna.rpt
exec cat $reports/6_final_summary.txt >@ stdout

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
exec klayout -zz -r flow/stream.py -rd design=$level -rd design_def=[file normalize $build/6_final.def] \
  -rd lefs=[join [lmap lef $lefs { file normalize $lef }] ,] -rd gds=[join [lmap file $gds { file normalize $file }] ,] \
  -rd tech=$platform/sg13g2.lyt -rd layer_map=$platform/sg13g2.map -rd output=[file normalize $build/6_final.gds.partial] >@ stdout 2>@ stderr
file rename -force $build/6_final.gds.partial $build/6_final.gds
