#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top_unit/bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The tile's package goes first, ahead of the units that import it.
sources="$root/rtl/ifp_tile_pkg.sv $(ls "$root"/rtl/*.sv | grep -v '/ifp_tile_pkg\.sv$')"

# BUILD
mkdir -p "$build"
verilator --binary --timing -j 4 --threads 1 ${VERILATOR_FLAGS:-} \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module ifp_array_unit_tb --Mdir "$build" -o unit_tb \
  -DFUNCTIONAL \
  "$root"/tests/top/ifp_array_unit_tb.sv \
  $sources \
  "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_512x32_c2_bm_bist.v "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$cells"/sg13g2_stdcell.v "$cells"/sg13g2_udp.v > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; echo "unit bench: FAIL, the bench did not build"; exit 1; }

status=0

# WHOLE SEQUENCE
timeout 600 "$build/unit_tb" > "$build/unit.log" 2>&1
grep -E "^(FAIL|ASSERTION|COPY|swap race|broadcast latency|output group spans)" "$build/unit.log"
if grep -qx "BENCH PASS" "$build/unit.log" && ! grep -q "BENCH FAIL" "$build/unit.log"; then
  echo "unit bench: PASS"
else
  echo "unit bench: FAIL (see $build/unit.log)"
  status=1
fi

# NEGATIVE RUNS
# Each run breaks the design from the bench and must trip the assertion named after the colon.
for pair in regions:regions lockstep:lockstep latency:latency broadcast:broadcast config_copy:config_copy \
            line_len:line_len hold_settle:hold_window done_twice:done_in done_state:done_in credit:credit; do
  fault=${pair%%:*}
  assertion=${pair#*:}
  log="$build/negative_$fault.log"
  timeout 600 "$build/unit_tb" +negative="$fault" > "$log" 2>&1
  tripped=$(sed -n "s/^ASSERTION $assertion: [0-9]* checks, \([0-9]*\) failed$/\1/p" "$log")
  # The late copies must show behind in every field of the configuration.
  if [ "$fault" = config_copy ] && grep -Eq "^COPY [A-Za-z_]+: [0-9]+ changes, 0 edges" "$log"; then
    echo "negative $fault: FAIL, a field was never seen behind (see $log)"
    status=1
  elif [ -n "$tripped" ] && [ "$tripped" -gt 0 ] && grep -qx "BENCH FAIL" "$log"; then
    echo "negative $fault: PASS, $assertion failed $tripped times"
  else
    echo "negative $fault: FAIL, $assertion did not trip (see $log)"
    status=1
  fi
done

exit $status
