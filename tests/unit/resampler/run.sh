#!/bin/bash
# ============================================================================
# run.sh: resampler model check and unit bench at four and eight lanes
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
build=build/resampler/unit
mkdir -p "$build"
vectors=${1:-tests/cases/resampler_vectors.hex}
status=0

python3 tests/unit/resampler/check_model.py || status=1
python3 tests/unit/resampler/gen_vectors.py

for lanes in 4 8; do
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -DFUNCTIONAL --timescale 1ns/1ps \
    -GLANES=$lanes --top-module tb_resampler -Mdir $build/lanes$lanes -o tb_resampler \
    -v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    -v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    rtl/sync_cell.sv rtl/clock_gate.sv rtl/mbist_collar.sv rtl/coef_sram.sv rtl/hist_sram.sv \
    rtl/frame_ctrl.sv rtl/coef_engine.sv rtl/mac_lane.sv rtl/hist_writer.sv rtl/result_buffer.sv \
    tests/unit/resampler/tb_resampler.sv > $build/build_lanes$lanes.log 2>&1
  ./$build/lanes$lanes/tb_resampler +vectors=$vectors > $build/run_lanes$lanes.log 2>&1 || true
  grep -m 10 '^ERROR' $build/run_lanes$lanes.log || true
  grep -E '^(lanes|latency|PASS|FAIL)' $build/run_lanes$lanes.log
  grep -q '^PASS' $build/run_lanes$lanes.log || status=1
done

# Four-state run of the same bench at four lanes
iverilog -g2012 -DFUNCTIONAL -s tb_resampler -o $build/icarus.vvp \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  rtl/sync_cell.sv rtl/clock_gate.sv rtl/mbist_collar.sv rtl/coef_sram.sv rtl/hist_sram.sv \
  rtl/frame_ctrl.sv rtl/coef_engine.sv rtl/mac_lane.sv rtl/hist_writer.sv rtl/result_buffer.sv \
  tests/unit/resampler/tb_resampler.sv > $build/build_icarus.log 2>&1
vvp -n $build/icarus.vvp +vectors=$vectors > $build/run_icarus.log 2>&1 || true
grep -m 10 '^ERROR' $build/run_icarus.log || true
grep -E '^(lanes|latency|PASS|FAIL)' $build/run_icarus.log | sed 's/^/icarus: /'
grep -q '^PASS' $build/run_icarus.log || status=1

exit $status
