#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
build=build/tile_unit
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$lib/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
bank=$lib/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
sources="rtl/ifp_tile_pkg.sv rtl/ifp_sram_2p.sv rtl/ifp_clock_gate.sv rtl/ifp_mbist.sv rtl/ifp_kernel_table.sv
  rtl/ifp_addr_gen.sv rtl/ifp_bank_array.sv rtl/ifp_butterfly.sv rtl/ifp_mult_array.sv rtl/ifp_interp.sv
  rtl/ifp_tile_ctrl.sv rtl/ifp_tile.sv"
mkdir -p $build
yosys -q -l $build/tile_synth.log -p "
  read_liberty -lib $cells
  read_liberty -lib $bank
  read_slang $(echo $sources) --top ifp_tile
  synth -top ifp_tile -flatten
  tee -q -o $build/tile_synth_generic.stat stat
  dfflibmap -liberty $cells
  abc -D 8695 -liberty $cells
  opt_clean
  tee -q -o $build/tile_synth_mapped.stat stat -liberty $cells
"
grep -E "cells$|Chip area|sequential" $build/tile_synth_mapped.stat
