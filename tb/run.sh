#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BUILD_DIR:-build/tb}
case_root=${CASE_ROOT:-tests/cases}
period_ns=${PERIOD_NS:-7.2727}
threads=${THREADS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# SOURCES
if [ -n "${RTL_FILES:-}" ]; then
  rtl=($RTL_FILES)
else
  rtl=(rtl/bfc_pkg.sv $(ls rtl/*.sv | grep -v '/bfc_pkg.sv$'))
fi
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  tb/sg13g2_slgcp_1_model.sv
)

# BUILD
mkdir -p "$build"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL ${DEFINES:-} \
  -j "$threads" --top-module bfc_tb --Mdir "$build/obj" -o bfc_tb \
  "${models[@]}" "${rtl[@]}" tb/bfc_tb.sv > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
}

# RUNS
if [ $# -gt 0 ]; then
  cases=("$@")
else
  cases=($(ls "$case_root"))
fi
if [ ${#cases[@]} -eq 0 ]; then
  echo "no cases in $case_root"
  exit 1
fi
passed=0
failed=0
for name in "${cases[@]}"; do
  log="$build/$name.log"
  start=$EPOCHREALTIME
  status=0
  "$build/obj/bfc_tb" +case="$name" +case_root="$case_root" +period_ns="$period_ns" > "$log" 2>&1 || status=$?
  seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.2f", b - a }')
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)

  # an assertion in the design stops the run, and any error line fails it
  error=$(grep -m 1 -E '^(\[[0-9]+\] )?%Error' "$log" || true)
  if [ -n "$error" ]; then
    verdict="ERROR $error"
  elif [ "$status" -ne 0 ]; then
    verdict="EXIT $status ${verdict:-}"
  fi
  printf '%-24s %6s s  %s\n' "$name" "$seconds" "${verdict:-no verdict}"
  if [ "$verdict" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
