#!/usr/bin/env bash
# Usage: scripts/reset_sim.sh rtl|gate
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

mode=${1:-rtl}
build=${BUILD_DIR:-build/owncheck/reset_sim}/$mode
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
platform=$FLOW_HOME/platforms/ihp-sg13g2
mkdir -p "$build"

for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || { echo "RESET X CHECK FAIL: $tool not found"; exit 1; }
done

# KIT MODELS
models=(
  "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
)

# DESIGN
case $mode in
  rtl)
    # Icarus cannot read the RTL's named struct literals or array parameters, so yosys elaborates the RTL
    # and writes it back as plain Verilog. Only proc runs, with its don't-care handling kept, so every
    # unknown that the RTL carries is still there. The clock gates and SRAMs stay kit cells.
    if [ -n "${RTL_FILES:-}" ]; then
      rtl=($RTL_FILES)
    else
      rtl=($(python3 -c 'import json; print(" ".join(json.load(open("designs/bfc_top.json"))["files"]))'))
    fi
    TMPDIR=/tmp yosys -q -l "$build/elaborate.log" -p "
      read_liberty -lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
      read_liberty -lib $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
      read_liberty -lib $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
      read_slang --top bfc_top --compat=vcs --ignore-assertions ${rtl[*]}
      hierarchy -check -top bfc_top
      proc
      bwmuxmap
      opt_clean
      write_verilog -noattr $build/bfc_top_rtl.v" > /dev/null 2>&1 || {
      tail -n 20 "$build/elaborate.log"
      echo "RESET X CHECK FAIL: yosys could not elaborate the RTL"
      exit 1
    }
    design=("$build/bfc_top_rtl.v")
    ;;
  gate)
    # The kit's flops are UDPs, which race a flop behind a longer clock path in a zero-delay run. Every
    # flop clock of the synthesized netlists is a clock port or a clock gate's output, so no tree is built
    # yet. A netlist after clock tree synthesis needs the Liberty models that scan_flush.sh writes.
    design=("${TOP_NETLIST:-build/bfc_top/1_synth.v}" "${TILE_NETLIST:-build/bfc_tile/1_synth.v}")
    ;;
  *)
    echo "usage: $0 rtl|gate"
    exit 1
    ;;
esac
for file in "${design[@]}"; do
  [ -f "$file" ] || { echo "RESET X CHECK FAIL: no $file"; exit 1; }
done

# BUILD
# The kit's cell models draw "sorry" notes for their specify paths, which Icarus skips. Only errors stop.
iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$build/sim.vvp" \
  tb/reset_xcheck_tb.sv "${design[@]}" "${models[@]}" > "$build/build.log" 2>&1 || {
  grep -v 'ifnone with an edge-sensitive path' "$build/build.log" | tail -n 20
  echo "RESET X CHECK FAIL: Icarus could not build the $mode simulation"
  exit 1
}

# RUN
start=$(date +%s)
status=0
vvp -n "$build/sim.vvp" ${PLUSARGS:-} > "$build/sim.log" 2>&1 || status=$?
grep -E '^(UNKNOWN|checked|RESET X CHECK)' "$build/sim.log" || true
echo "$mode simulation: $(( $(date +%s) - start )) s, log in $build/sim.log"
[ "$status" -eq 0 ] && [ "$(grep -E '^RESET X CHECK' "$build/sim.log" | tail -n 1)" = "RESET X CHECK PASS" ]
