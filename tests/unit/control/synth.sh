#!/usr/bin/env bash
# ============================================================================
# synth.sh: whole-chip Yosys synthesis check and cell count
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/control/synth
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
mkdir -p "$build"
cd "$root"

sources=$(echo rtl/*.sv "$@")

yosys -l "$build/synth.log" -q -p "
  read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $stdcell
  read_slang $sources
  hierarchy -check -top asrc_chip
  synth -top asrc_chip -flatten
  tee -o $build/generic.stat stat
  dfflibmap -liberty $stdcell
  abc -liberty $stdcell
  opt_clean
  tee -o $build/mapped.stat stat -liberty $stdcell
  write_verilog -noattr $build/asrc_chip.v
  check -assert
"
status=$?

# Cell counts
grep -m1 -E " cells$" "$build/generic.stat" | awk '{print "generic cells:", $1}'
grep -m1 -E " cells$" "$build/mapped.stat" | awk '{print "mapped cells: ", $1}'
grep -m1 -i "chip area" "$build/mapped.stat"

if [ $status -eq 0 ]; then
  echo "PASS synth asrc_chip"
else
  echo "FAIL synth asrc_chip, see $build/synth.log"
fi

# Eight lanes, elaboration only
lanes=${LANES_CHECK:-8}
yosys -l "$build/lanes.log" -q -p "
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $stdcell
  read_slang -G LANES=$lanes --top asrc_core $sources
  hierarchy -check -top asrc_core
" > /dev/null 2>&1
lanes_status=$?

if [ $lanes_status -eq 0 ]; then
  echo "PASS elaborate asrc_core LANES=$lanes"
else
  echo "FAIL elaborate asrc_core LANES=$lanes, see $build/lanes.log"
  status=1
fi
exit $status
