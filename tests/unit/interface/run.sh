#!/usr/bin/env bash
# ============================================================================
# run.sh: build and run the concurrent-request unit testbenches
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/interface/unit
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"
cd "$root"

failed=0

run_bench() {
  local name=$1
  local label=$2
  shift 2
  if ! verilator --binary --timing -j 3 --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      -DFUNCTIONAL --timescale 1ns/1ps --top-module "$name" "$@" \
      -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
      -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
      -Mdir "$build/$label" -o sim > "$build/$label.build.log" 2>&1; then
    echo "FAIL $label: build, see $build/$label.build.log"
    failed=1
    return
  fi
  "$build/$label/sim" | grep -v '^- ' > "$build/$label.log"
  grep -e '^ERROR' "$build/$label.log" | head -n 20
  grep -v -e '^ERROR' "$build/$label.log"
  if ! grep -q "^PASS $name" "$build/$label.log"; then
    failed=1
  fi
}

core="rtl/sync_cell.sv rtl/clock_gate.sv rtl/mbist_collar.sv rtl/coef_sram.sv rtl/hist_sram.sv rtl/reg_bank.sv
      rtl/frame_ctrl.sv rtl/coef_engine.sv rtl/mac_lane.sv rtl/hist_writer.sv rtl/result_buffer.sv
      rtl/mbist_ctrl.sv"

for lanes in 4 8; do
  run_bench tb_core_meetings core_meetings_lanes$lanes tests/unit/interface/tb_core_meetings.sv $core \
    -GLANES=$lanes
done

# Four-state run of the core bench at four lanes
iverilog -g2012 -DFUNCTIONAL -s tb_core_meetings -o "$build/icarus_core.vvp" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  $core tests/unit/interface/tb_core_meetings.sv > "$build/icarus_core.build.log" 2>&1
vvp -n "$build/icarus_core.vvp" > "$build/icarus_core.log" 2>&1
grep -e '^ERROR' "$build/icarus_core.log" | head -n 20 | sed 's/^/icarus: /'
grep -e '^PASS' -e '^FAIL' "$build/icarus_core.log" | sed 's/^/icarus: /'
grep -q '^PASS tb_core_meetings' "$build/icarus_core.log" || failed=1

run_bench tb_crossing_resets crossing_resets tests/unit/interface/tb_crossing_resets.sv rtl/*.sv \
  tb/spi_master.sv tb/tdm_source.sv

exit $failed
