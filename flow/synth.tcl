yosys -import

set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set clock_period_ps 7272
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_1 sg13g2_dfrbp_2}

# CELLS AND MACROS
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty -overwrite -setattr liberty_cell -lib $sram_views/lib/${sram}_slow_1p08V_125C.lib
}

# RTL
set slang_args [list -D SYNTHESIS --top $level --compat=vcs --ignore-assertions]
if {$level eq "bfc_top"} {
  # The tile is hardened on its own and placed from its abstract.
  lappend slang_args --blackboxed-module bfc_tile
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# A register whose wire carries the keep attribute stays a register of its own, so that copies of one
# value for different destinations are not merged.
setattr -set keep 1 w:* a:keep %i %ci1:+\$dff,\$adff,\$dffe,\$adffe\[Q\] t:\$*dff* %i

# GENERIC SYNTHESIS
# Carry chains map to Kogge-Stone prefix trees instead of ripple carry.
set adders [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $level -run :fine {*}$adders
synth -top $level -run fine:check {*}$adders

# Flops are named after the register that they hold, inside their own module, before the design is flattened.
# A register that drives a submodule's port would otherwise take the port's name. The few flops that the
# optimization of the flat design makes anew are named after it.
splitnets
yosys rename -wire t:\$_*DFF*
flatten
opt -purge
yosys rename -wire t:\$_*DFF*

# MAPPING
set dont_use {}
foreach cell $dont_use_cells { lappend dont_use -dont_use $cell }
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# The tile's black-box cells carry its parameters and generate variables, which the netlist readers
# downstream don't take on a cell without a module.
if {$level eq "bfc_top"} {
  set dump [tee -q -s result.string dump t:bfc_tile]
  foreach name [lsort -unique [lmap {match name} [regexp -all -inline {parameter \\(\S+)} $dump] { set name }]] {
    setparam -unset $name t:bfc_tile
  }
}

# REPORT
tee -q -o $build/synth_stat.txt stat -liberty $cell_lib
set total [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_*]] "\n"]]
set buffers [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_buf_* t:sg13g2_tie*]] "\n"]]
set flops [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_*df*]] "\n"]]
set report [open $build/synth_stat.txt a]
puts $report "\nstandard cells                 $total"
puts $report "buffers and ties               $buffers"
puts $report "cells without buffers and ties [expr {$total - $buffers}]"
puts $report "flops                          $flops"
close $report

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.partial
file rename -force $build/1_synth.v.partial $build/1_synth.v
