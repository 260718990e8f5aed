#!/bin/sh
root=$(cd "$(dirname "$0")/.." && pwd)
build=$1
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# DESIGN
# A netlist run names its files in DESIGN_SOURCES, top and tile alike. Each is
# read through a copy in which tie cells no longer share their net's name.
if [ -n "${DESIGN_SOURCES:-}" ]; then
  python3 "$root/scripts/netlist.py" "$build" $DESIGN_SOURCES || { echo "netlists cannot be read" >&2; exit 1; }
else
  echo $root/rtl/ifp_tile_pkg.sv $(ls $root/rtl/*.sv | grep -v '/ifp_tile_pkg\.sv$')
fi

# CELL MODELS
# The kit's flops switch Q with no delay, so in a netlist a flop behind more
# clock buffers takes the new value of its neighbour. A copy gives every Q
# and Q_N 100 ps.
mkdir -p "$build"
sed -E 's/^(\s*)buf \((Q|Q_N),/\1buf #(0.1) (\2,/' "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell_q_delay.v"
grep -q 'buf #(0.1) (Q,' "$build/sg13g2_stdcell_q_delay.v" || { echo "no flop output found in the cell models" >&2; exit 1; }

# A flop that drives a clock keeps the kit's model under its own name.
awk '/^`timescale/ { print } /^module / { keep = ""; collect = 1 } collect { keep = keep $0 "\n" }
     /^endmodule/ { if (keep ~ /buf \((Q|Q_N),/) { sub(/^module [a-z0-9_]+/, "&_clock_source", keep); printf "%s", keep } collect = 0 }' \
  "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell_clock_source.v"
grep -q '^module sg13g2_sdfrbpq_1_clock_source ' "$build/sg13g2_stdcell_clock_source.v" || { echo "no clock-source flop models written" >&2; exit 1; }
echo "$build/sg13g2_stdcell_q_delay.v" "$build/sg13g2_stdcell_clock_source.v" "$cells/sg13g2_udp.v"
echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
echo "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
