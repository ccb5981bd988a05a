#!/usr/bin/env bash
# ============================================================================
# lint.sh: Verilator lint of the whole chip at both lane counts
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cd "$root"

# The chip carries the default of four lanes, so eight are linted on the core.
failed=0
for top in "asrc_chip" "asrc_core -GLANES=8"; do
  if verilator --lint-only -Wall -DFUNCTIONAL --timescale 1ns/1ps --top-module $top \
      tests/unit/control/kit_cells.vlt rtl/*.sv "$@" \
      -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
      -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
      -v "$kit/sg13g2_io/verilog/sg13g2_io.v" \
      -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
      -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
      -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; then
    echo "PASS lint $top"
  else
    echo "FAIL lint $top"
    failed=1
  fi
done

exit $failed
