#!/usr/bin/env bash
# ============================================================================
# run.sh: build and run the back-end unit testbenches
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/backend/unit
mkdir -p "$build"
cd "$root"

failed=0

run_bench() {
  local name=$1
  shift
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 3 \
      --top-module "$name" "tests/unit/backend/$name.sv" "$@" -Mdir "$build/$name" -o sim \
      > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $build/$name.build.log"
    failed=1
    return
  fi
  "$build/$name/sim" | grep -v '^- ' | tee "$build/$name.log"
  if ! grep -q "^PASS $name" "$build/$name.log"; then
    failed=1
  fi
}

# Vectors and in-band SQNR from the model
python3 tests/unit/backend/gen_vectors.py || failed=1
python3 tests/unit/backend/check_sqnr.py || failed=1

# Lint
if ! verilator --lint-only -Wall --top-module frame_timer rtl/sync_cell.sv rtl/frame_timer.sv \
    rtl/ratio_tracker.sv rtl/hb_interp.sv rtl/cic_interp.sv rtl/noise_shaper.sv rtl/dwa.sv \
    > "$build/lint.log" 2>&1; then
  echo "FAIL lint, see $build/lint.log"
  failed=1
else
  echo "PASS lint"
fi

# Benches
run_bench tb_hb_interp rtl/hb_interp.sv
run_bench tb_cic_interp rtl/cic_interp.sv
run_bench tb_noise_shaper rtl/noise_shaper.sv
run_bench tb_dwa rtl/dwa.sv
run_bench tb_backend_chain rtl/hb_interp.sv rtl/cic_interp.sv rtl/noise_shaper.sv rtl/dwa.sv
run_bench tb_tracker_fixed rtl/ratio_tracker.sv rtl/sync_cell.sv
run_bench tb_tracker_tracking rtl/ratio_tracker.sv rtl/sync_cell.sv
run_bench tb_frame_timer rtl/frame_timer.sv rtl/sync_cell.sv

exit $failed
