#!/usr/bin/env bash
# ==============================================================================
# run.sh: build and run the march test bench
# ==============================================================================
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/memory/mbist_tb
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -DFUNCTIONAL --top-module mbist_tb --Mdir "$build/obj" -o mbist_tb \
  "$root/rtl/mbist_collar.sv" "$root/rtl/coef_sram.sv" "$root/rtl/hist_sram.sv" \
  "$root/rtl/mbist_ctrl.sv" \
  "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$root/tests/unit/mbist/mbist_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "BUILD FAIL"; exit 1; }

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

failures=0

run_case() {
  local name=$1
  local expect=$2
  shift 2
  local log=$build/$name.log
  "$build/obj/mbist_tb" "$@" > "$log" 2>&1
  local outcome=fail
  if grep '^BENCH' "$log" | tail -n 1 | grep -q '^BENCH PASS' && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    outcome=pass
  fi
  grep -e '^MARCH' -e 'CHECK FAIL' -e 'Assertion' -e '%Error' "$log" | head -n 6 | sed "s/^/  $name: /"
  if [ "$outcome" = "$expect" ]; then
    echo "ok    $name (bench $outcome, expected $expect)"
  else
    echo "WRONG $name (bench $outcome, expected $expect)"
    failures=$((failures + 1))
  fi
}

run_case clean        pass
run_case coef2_bit41  pass +inject=1
run_case hist1_portb  pass +inject=2
run_case hist3_porta  pass +inject=3
run_case coef0_bit0   pass +inject=4

# The quiet check must fire when a BIST MEN is forced high next to BIST_EN.
run_case break_quiet  fail +break_quiet

if [ "$failures" -eq 0 ]; then
  echo "MBIST UNIT PASS"
else
  echo "MBIST UNIT FAIL ($failures)"
  exit 1
fi
