#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top_unit/bench}
tile=${TILE_RTL:-$root/rtl/ifp_tile.sv}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

top_files="ifp_array ifp_axil_regs ifp_clamp ifp_clamp_cell ifp_clkrst ifp_clock_buffer ifp_clock_gate
  ifp_clock_mux ifp_coef_store ifp_corner_turn ifp_mbist ifp_power_ctrl ifp_sequencer ifp_sram_1p
  ifp_sram_2p ifp_stream_in ifp_stream_out ifp_sync"
sources=""
for name in $top_files; do
  sources="$sources $root/rtl/$name.sv"
done

# The real tile brings its package and units; a stand-in tile comes alone.
if [ "$tile" = "$root/rtl/ifp_tile.sv" ]; then
  sources="$root/rtl/ifp_tile_pkg.sv $(ls "$root"/rtl/*.sv | grep -v '/ifp_tile_pkg\.sv$')"
else
  sources="$sources $tile"
fi

mkdir -p "$build"
verilator --binary --timing -j 2 --threads 1 ${VERILATOR_FLAGS:-} \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module ifp_array_unit_tb --Mdir "$build" -o unit_tb \
  -DFUNCTIONAL \
  "$root"/tests/top/ifp_array_unit_tb.sv \
  $sources \
  "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_512x32_c2_bm_bist.v "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$cells"/sg13g2_stdcell.v "$cells"/sg13g2_udp.v > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }
"$build/unit_tb" "$@"
