#!/usr/bin/env bash
# Usage: scripts/scan_flush.sh bfc_tile|bfc_top
# NETLIST and CHAIN_REPORT replace the level's newest view (.odb or .v) and its chain report, TILE_NETLIST
# and TILE_CHAIN_REPORT the tile's under the top.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

level=${1:-}
build=${BUILD_DIR:-build/owncheck/scan_flush}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

case $level in
  bfc_tile) ;;
  bfc_top) ;;
  *) echo "usage: $0 bfc_tile|bfc_top"; exit 1 ;;
esac
for tool in openroad yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# CHAIN TRACE
# Each chain is followed backwards from its scan output through buffers and inverters, from each scan
# flop's Q to its SCD, until it reaches a scan input. At the top a tile instance adds the tile's own chain.
cat > "$build/trace.tcl" << 'EOF'
source flow/common.tcl

set source $::env(SCAN_SOURCE)
if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  read_physical
  read_verilog $source
  link_design $level
}
set block [ord::get_db_block]

if {$level eq "bfc_tile"} {
  set ends {scan_in scan_out}
} else {
  set ends {}
  for {set k 0} {$k < 6} {incr k} { lappend ends "scan_in\[$k\]" "scan_out\[$k\]" }
  lappend ends scan_in_fabric scan_out_fabric
}

set scan 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan }
}

set out [open $::env(CHAINS) w]
puts $out "scan_flops $scan"
set limit [llength [$block getInsts]]
foreach {first last} $ends {
  set bterm [$block findBTerm $last]
  if {$bterm eq "NULL"} { puts $out "broken $first $last: no port $last"; continue }
  set net [$bterm getNet]
  set flops 0
  set tiles 0
  set parity 0
  set end ""
  for {set step 0} {$end eq "" && $step <= $limit} {incr step} {
    if {$net eq "NULL"} { set end "an unconnected pin"; break }
    foreach candidate [$net getBTerms] {
      if {[$candidate getIoType] eq "INPUT"} { set end [$candidate getName] }
    }
    if {$end ne ""} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { set end "undriven net [$net getName]"; break }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    switch -glob -- $cell/$pin {
      sg13g2_buf_*/X - sg13g2_dlygate*/X {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_inv_*/Y {
        set parity [expr {!$parity}]
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_sdf*/Q - sg13g2_sdf*/Q_N {
        incr flops
        if {$pin eq "Q_N"} { set parity [expr {!$parity}] }
        set net [[$inst findITerm SCD] getNet]
      }
      bfc_tile/scan_out {
        incr tiles
        set net [[$inst findITerm scan_in] getNet]
      }
      default {
        set end "$cell [$inst getName] pin $pin"
      }
    }
  }
  if {$end eq $first} {
    puts $out "chain $first $last $flops $tiles $parity"
  } else {
    puts $out "broken $first $last: reaches [expr {$end eq "" ? "no end" : $end}] after $flops flops"
  }
}
close $out

# Verilog keeps instances and nets in one name space, so an instance named like a net (as some clock
# buffers are) is renamed in the simulation netlist alone.
if {[file extension $source] eq ".odb"} {
  set renamed 0
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      $inst rename "[$inst getName]_cell"
      incr renamed
    }
  }
  puts "Renamed $renamed instances that share a net's name"
  write_verilog $::env(SIM_NETLIST)
}
EOF

# Newest placed or later view of a level
newest_view() {
  local views=()
  for stage in 7_final 6_final 5_route 4_cts 3_place; do
    [ -f "build/$1/$stage.odb" ] && views+=("build/$1/$stage.odb")
  done
  [ ${#views[@]} -gt 0 ] || { echo "SCAN FLUSH FAIL: no placed view of $1" >&2; return 1; }
  ls -t "${views[@]}" | head -n 1
}

# Trace one level and compare with its chain report; sets length and parity (one per chain) and netlist
trace() {
  local trace_level=$1 source=$2 report=$3 tile_length=${4:-0}
  local folder=$build/$trace_level
  mkdir -p "$folder"
  [ -f "$source" ] || fail "no $source"
  [ -f "$report" ] || fail "no chain report $report"
  netlist=$source
  [[ $source == *.odb ]] && netlist=$folder/$trace_level.v
  LEVEL=$trace_level SCAN_SOURCE=$source CHAINS=$folder/chains.txt SIM_NETLIST=$netlist \
    openroad -exit -no_init -threads 4 "$build/trace.tcl" > "$folder/trace.log" 2>&1 || {
    tail -n 20 "$folder/trace.log"
    fail "the chain trace of $source stopped"
  }

  # The report's table ends at its first blank line: chain, input, output, length or "tile", through
  local rows
  rows=$(awk 'NR == 1 { next } NF == 0 { exit } { print $2, $3, $4 }' "$report")
  [ -n "$rows" ] || fail "no chain table in $report"

  length=()
  parity=()
  local own=0 broken=0 found=0 in_netlist=0 kind first last flops tiles odd expected
  while read -r kind first last flops tiles odd; do
    case $kind in
      scan_flops)
        in_netlist=$first
        ;;
      chain)
        printf '  %-18s %-18s %6d flops, %d tiles, parity %d\n' "$first" "$last" "$flops" "$tiles" "$odd"
        expected=$(awk -v first="$first" -v last="$last" '$1 == first && $2 == last { print $3 }' <<< "$rows")
        case $expected in
          tile) [ "$flops" -eq 0 ] && [ "$tiles" -eq 1 ] || fail "$first: the report has one tile, the trace $flops flops and $tiles tiles" ;;
          ''|*[!0-9]*) fail "$first to $last: no length in $report" ;;
          *) [ "$flops" -eq "$expected" ] && [ "$tiles" -eq 0 ] || fail "$first: the report has $expected flops, the trace $flops flops and $tiles tiles" ;;
        esac
        length+=($((flops + tiles * tile_length)))
        parity+=("$odd")
        own=$((own + flops))
        found=$((found + 1))
        ;;
      broken)
        echo "  $first $last $flops $tiles $odd"
        broken=1
        ;;
      *) fail "unparsed line in $folder/chains.txt: $kind" ;;
    esac
  done < "$folder/chains.txt"
  [ "$broken" -eq 0 ] || fail "a chain of $trace_level is broken"
  [ "$found" -eq "$(wc -l <<< "$rows")" ] || fail "$report lists $(wc -l <<< "$rows") chains, the trace found $found"

  # Every scan flop of the netlist is on a chain
  echo "  $own flops on chains, $in_netlist scan flops in the netlist, lengths as in $report"
  [ "$own" -eq "$in_netlist" ] || fail "$((in_netlist - own)) scan flops of $trace_level are on no chain"
}

start=$(date +%s)
if [ "$level" = bfc_tile ]; then
  TILE_NETLIST=${NETLIST:-}
  TILE_CHAIN_REPORT=${CHAIN_REPORT:-}
fi
tile_source=${TILE_NETLIST:-}
[ -n "$tile_source" ] || tile_source=$(newest_view bfc_tile) || exit 1
echo "bfc_tile chain:"
trace bfc_tile "$tile_source" "${TILE_CHAIN_REPORT:-build/bfc_tile/reports/scan_chains.txt}"
tile_netlist=$netlist
tile_length=${length[0]}
defines=()
if [ "$level" = bfc_top ]; then
  top_source=${NETLIST:-}
  [ -n "$top_source" ] || top_source=$(newest_view bfc_top) || exit 1
  echo "bfc_top chains:"
  trace bfc_top "$top_source" "${CHAIN_REPORT:-build/bfc_top/reports/scan_chains.txt}" "$tile_length"
  design=("$netlist" "$tile_netlist")
  defines=(-DSCAN_TOP)
else
  design=("$tile_netlist")
fi

# SIMULATION
# The kit's cell models are UDPs, which change a flop's output in the same time step as its clock edge,
# so a flop behind more clock-tree buffers than the flop before it in the chain takes the new value in a
# zero-delay run. Models written from the Liberty view update flops with nonblocking assignments and
# avoid that race. Liberty gives the clock gate as a state table, which yosys cannot read, so the
# testbench's own model stands in for it.
TMPDIR=/tmp yosys -q -l "$build/cells.log" -p "
  read_liberty -ignore_miss_func $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  write_verilog -noattr $build/cells.v" > /dev/null 2>&1 || fail "yosys could not write the cell models"
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$build/cells.v"
  tb/sg13g2_slgcp_1_model.sv
)
iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s scan_flush_tb -o "$build/$level.vvp" \
  tb/scan_flush_tb.sv "${design[@]}" "${models[@]}" > "$build/$level.build.log" 2>&1 || {
  tail -n 20 "$build/$level.build.log"
  fail "Icarus could not build the $level simulation"
}
plusargs=()
for index in "${!length[@]}"; do
  plusargs+=("+length$index=${length[$index]}" "+parity$index=${parity[$index]}")
done
status=0
vvp -n "$build/$level.vvp" "${plusargs[@]}" > "$build/$level.sim.log" 2>&1 || status=$?
grep -E '^(MISMATCH|chain|SCAN FLUSH)' "$build/$level.sim.log" || tail -n 5 "$build/$level.sim.log"
echo "$level scan flush: $(( $(date +%s) - start )) s, log in $build/$level.sim.log"
[ "$status" -eq 0 ] && [ "$(grep -E '^SCAN FLUSH' "$build/$level.sim.log" | tail -n 1)" = "SCAN FLUSH PASS" ]
