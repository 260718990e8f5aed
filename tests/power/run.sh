#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/scripts_dev/power}
mkdir -p "$build"

plusargs=""
if [ "${1:-}" = "--negative" ]; then
  plusargs="+negative=off"
  echo "negative: clamp enable forced open while the array is off"
  shift
elif [ "${1:-}" = "--negative-reset" ]; then
  plusargs="+negative=reset"
  echo "negative: clamp enable forced open from the core reset while the array is off"
  shift
fi
netlist_args=""
if [ $# -gt 0 ]; then
  export DESIGN_SOURCES="$*"
  netlist_args="--netlist $1"
fi

# BUILD AND RUN
python3 "$root/tests/power/tile_outputs.py" "$build/tile_outputs.svh" $netlist_args
iverilog -g2012 -DFUNCTIONAL -I "$build" -s ifp_power_tb -o "$build/power.vvp" \
  $("$root/scripts/sim_sources.sh" "$build") "$root/tests/power/ifp_power_tb.sv" \
  > "$build/build.log" 2>&1 || { grep -v 'sorry' "$build/build.log" | tail -20; echo "FAIL the power bench does not build"; exit 1; }
(cd "$build" && vvp -n power.vvp $plusargs > run.log 2>&1) || true
grep -v '^VCD\|finish called' "$build/run.log" | tail -12

# UNKNOWN VALUES
status=0
python3 "$root/tests/power/check_x.py" "$build/power.vcd" $netlist_args > "$build/check.log" 2>&1 || status=1
grep -v '^  ' "$build/check.log" | tail -20
grep -q '^BENCH PASS' "$build/run.log" || status=1
if [ $status -eq 0 ]; then
  echo "PASS power-down and power-up leave no unknown in the top"
else
  echo "FAIL power-down and power-up"
fi
exit $status
