#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
mults=${1:-5}
build=build/tile_unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources="rtl/ifp_tile_pkg.sv rtl/ifp_sram_2p.sv rtl/ifp_clock_gate.sv rtl/ifp_mbist.sv rtl/ifp_kernel_table.sv
  rtl/ifp_addr_gen.sv rtl/ifp_bank_array.sv rtl/ifp_butterfly.sv rtl/ifp_mult_array.sv rtl/ifp_interp.sv
  rtl/ifp_tile_ctrl.sv rtl/ifp_tile.sv tests/tile/sg13g2_slgcp_1.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  tests/tile/ifp_tile_unit_tb.sv"
mkdir -p $build
python3 tests/tile/tile_vectors.py $build/cases

# VERILATOR
verilator --binary --timing -j 3 -Wno-fatal -Wno-WIDTH -Wno-LATCH -Wno-MULTIDRIVEN -Wno-EOFNEWLINE \
  +define+FUNCTIONAL -GMULTS=$mults --top-module ifp_tile_unit_tb --Mdir $build/obj_m$mults -o tile_tb \
  $sources > $build/build_m$mults.log 2>&1 || { tail -40 $build/build_m$mults.log; exit 1; }
status=0
for case in ${CASES:-$(ls $build/cases)}; do
  $build/obj_m$mults/tile_tb +case=$build/cases/$case > $build/run_m${mults}_$case.log 2>&1 || true
  grep -E "^(PASS|FAIL)" $build/run_m${mults}_$case.log || { echo "FAIL $case MULTS $mults no verdict"; status=1; }
  grep -q "^PASS" $build/run_m${mults}_$case.log || status=1
done
$build/obj_m$mults/tile_tb +mbist +case=$build/cases/range64 > $build/run_m${mults}_mbist.log 2>&1 || true
grep -E "^(PASS|FAIL)" $build/run_m${mults}_mbist.log || { echo "FAIL mbist MULTS $mults no verdict"; status=1; }
grep -q "^PASS" $build/run_m${mults}_mbist.log || status=1

# ICARUS
# The four-state run shows unknowns that the two-state Verilator model hides.
if [ -n "$ICARUS" ]; then
  iverilog -g2012 -DFUNCTIONAL -P ifp_tile_unit_tb.MULTS=$mults -s ifp_tile_unit_tb -o $build/tile_iv_m$mults \
    $sources > $build/icarus_build_m$mults.log 2>&1 || { tail -20 $build/icarus_build_m$mults.log; exit 1; }
  for case in ${CASES:-$(ls $build/cases)}; do
    vvp -n $build/tile_iv_m$mults +case=$build/cases/$case > $build/icarus_m${mults}_$case.log 2>&1 || true
    grep -E "^(PASS|FAIL)" $build/icarus_m${mults}_$case.log | sed 's/^/icarus /' || { echo "icarus FAIL $case no verdict"; status=1; }
    grep -q "^PASS" $build/icarus_m${mults}_$case.log || status=1
  done
fi
exit $status
