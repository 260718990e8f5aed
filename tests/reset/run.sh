#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/scripts_dev/reset}
mkdir -p "$build"

negative=0
if [ "${1:-}" = "--negative" ]; then
  negative=1
  shift
fi
[ $# -gt 0 ] && export DESIGN_SOURCES="$*"
sources=$("$root/scripts/sim_sources.sh" "$build")

# NEGATIVE COPY
# --negative removes the reset of m_axis_tlast in a copy of the RTL, so the run must fail.
if [ $negative -eq 1 ]; then
  echo "$sources" | grep -q "$root/rtl/ifp_stream_out.sv" || { echo "FAIL the negative run needs the RTL"; exit 1; }
  mkdir -p "$build/negative"
  sed '/if (!rst_n) begin/,/end else begin/{/m_axis_tlast <= 1.b0;/d}' "$root/rtl/ifp_stream_out.sv" > "$build/negative/ifp_stream_out.sv"
  cmp -s "$root/rtl/ifp_stream_out.sv" "$build/negative/ifp_stream_out.sv" && { echo "FAIL the negative copy is unchanged"; exit 1; }
  echo "negative: reset of m_axis_tlast removed in $build/negative/ifp_stream_out.sv"
  sources=$(echo "$sources" | sed "s|$root/rtl/ifp_stream_out.sv|$build/negative/ifp_stream_out.sv|")
fi

# BUILD AND RUN
iverilog -g2012 -DFUNCTIONAL -s ifp_reset_tb -o "$build/reset.vvp" $sources "$root/tests/reset/ifp_reset_tb.sv" \
  > "$build/build.log" 2>&1 || { grep -v 'sorry' "$build/build.log" | tail -20; echo "FAIL the reset bench does not build"; exit 1; }
vvp -n "$build/reset.vvp" > "$build/run.log" 2>&1 || true
grep -v 'finish called' "$build/run.log" | tail -15
tail -n 3 "$build/run.log" | grep -q '^PASS' || { grep -q '^FAIL' "$build/run.log" || echo "FAIL no verdict from the reset bench"; exit 1; }
