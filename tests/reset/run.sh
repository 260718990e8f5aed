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

# NEGATIVE COPY
# --negative removes the reset of m_axis_tlast in a copy of the RTL, or of the
# top netlist when netlists are given, so the run must fail.
if [ $negative -eq 1 ] && [ $# -gt 0 ]; then
  mkdir -p "$build/negative"
  damaged="$build/negative/damaged_$(basename "$1")"
  python3 - "$1" "$damaged" <<'PY' || { echo "FAIL the negative copy cannot be made"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
statements = list(re.finditer(r"\b(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S))
drivers = {}
for statement in statements:
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", statement.group(3))}
    for pin in ("Q", "X"):
        if pin in pins:
            drivers[pins[pin]] = (statement, pins)

# The port's driver is followed back through buffers to its flop.
net = "m_axis_tlast"
while net in drivers and not re.match(r"sg13g2_s?df", drivers[net][0].group(1)):
    net = drivers[net][1].get("A")
if net not in drivers or "RESET_B" not in drivers[net][1]:
    sys.exit("no flop with a reset drives m_axis_tlast")
statement, pins = drivers[net]
body = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", statement.group(0))
open(sys.argv[2], "w").write(text[: statement.start()] + body + text[statement.end():])
print(f"negative: reset of {statement.group(2).strip()} (m_axis_tlast) tied off in {sys.argv[2]}")
PY
  export DESIGN_SOURCES="$damaged ${*:2}"
fi
sources=$("$root/scripts/sim_sources.sh" "$build")
if [ $negative -eq 1 ] && [ $# -eq 0 ]; then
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
