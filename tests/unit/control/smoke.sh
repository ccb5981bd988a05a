#!/usr/bin/env bash
# ============================================================================
# smoke.sh: chip-level register access through the pads
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/control/smoke
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"
cd "$root"

if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
    -DFUNCTIONAL --timescale 1ns/1ps --top-module tb_chip_smoke \
    tests/unit/control/tb_chip_smoke.sv rtl/*.sv "$@" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -v "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    -Mdir "$build/obj" -o sim > "$build/build.log" 2>&1; then
  echo "FAIL tb_chip_smoke: build, see $build/build.log"
  exit 1
fi

"$build/obj/sim" +verilator+seed+1 | grep -v '^- ' | tee "$build/smoke.log"
grep -q '^PASS tb_chip_smoke' "$build/smoke.log"
