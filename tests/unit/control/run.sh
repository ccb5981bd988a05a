#!/usr/bin/env bash
# ============================================================================
# run.sh: build and run the control unit testbenches
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/control/unit
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
cd "$root"

failed=0

run_bench() {
  local name=$1
  shift
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module "$name" "$@" -Mdir "$build/$name" -o sim > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $build/$name.build.log"
    failed=1
    return
  fi
  if ! "$build/$name/sim" | grep -v '^- ' | tee "$build/$name.log"; then
    failed=1
  fi
  if ! grep -q "^PASS $name" "$build/$name.log"; then
    failed=1
  fi
}

run_bench tb_wrappers tests/unit/control/tb_wrappers.sv \
  rtl/reset_sync.sv rtl/clock_mux.sv rtl/clock_gate.sv \
  -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v"

run_bench tb_tdm_rx tests/unit/control/tb_tdm_rx.sv \
  rtl/tdm_rx.sv rtl/sync_cell.sv rtl/reset_sync.sv

run_bench tb_spi_regs tests/unit/control/tb_spi_regs.sv \
  rtl/spi_slave.sv rtl/reg_bank.sv rtl/sync_cell.sv rtl/reset_sync.sv

python3 tests/unit/control/gen_window.py || failed=1
for lanes in 4 8; do
  run_bench tb_history_window tests/unit/control/tb_history_window.sv \
    rtl/hist_writer.sv rtl/frame_ctrl.sv rtl/sync_cell.sv -GLANES=$lanes
done

run_bench tb_tracker_stop tests/unit/control/tb_tracker_stop.sv \
  rtl/ratio_tracker.sv rtl/sync_cell.sv

exit $failed
