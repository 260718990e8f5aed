#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/scripts_dev/scan}
mkdir -p "$build"

negative=0
whole=0
top=ifp_array
while [ $# -gt 0 ]; do
  case "$1" in
    --negative) negative=1; shift ;;
    --whole) whole=1; shift ;;
    --top) top=$2; shift 2 ;;
    *) break ;;
  esac
done
[ $# -gt 0 ] || { echo "usage: run.sh [--negative] [--whole] [--top NAME] TOP_NETLIST [BLOCK_NETLIST...]"; echo "FAIL no netlist given"; exit 1; }
netlists=("$@")
start=$SECONDS

# CHAINS
# The tracer gives each chain's length, and the bench simulates the scan cone
# (or with --whole every cell) of the netlists as read.
rm -f "$build/scan_chains.svh" "$build/cone.v"
python3 "$root/tests/scan/scan_chains.py" --top "$top" --include "$build/scan_chains.svh" \
  --sources "$build/sources.txt" --cone "$build/cone.v" --work "$build" "${netlists[@]}" > "$build/trace.log" 2>&1 || true
grep -v '^PASS\|^FAIL' "$build/trace.log" | tail -40
[ -s "$build/scan_chains.svh" ] || { echo "FAIL the chains cannot be traced"; exit 1; }
simulated="$build/cone.v"
[ $whole -eq 1 ] && simulated=$(cat "$build/sources.txt")

# NEGATIVE COPY
# --negative opens the scan data pin of a flop fed straight from another
# flop, the middle one in file order, in a copy of the last netlist (the
# block's, which every instance then shares). The lengths stay those of the
# intact netlists, so the shift itself must find the cut.
if [ $negative -eq 1 ]; then
  mkdir -p "$build/negative"
  damaged="$build/negative/damaged_$(basename "${netlists[-1]}")"
  python3 - "${netlists[-1]}" "$damaged" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
outputs = {match.group(1).strip() for match in re.finditer(r"\.Q\(([^()]*)\)", text)}
pins = [match for match in re.finditer(r"\.SCD\(([^()]*)\)", text) if match.group(1).strip() in outputs]
if not pins:
    sys.exit("FAIL no connected scan data pin to cut")
pin = pins[len(pins) // 2]
cell = re.findall(r"\bsg13g2_sdf\w+\s+(\\\S+|\S+)\s*\(", text[: pin.start()])[-1]
open(sys.argv[2], "w").write(text[: pin.start()] + ".SCD()" + text[pin.end():])
print(f"negative: scan data pin of {cell} ({pin.group(1).strip()}) cut in {sys.argv[2]}")
PY
  netlists[-1]=$damaged
  python3 "$root/tests/scan/scan_chains.py" --top "$top" --sources "$build/negative/sources.txt" \
    --cone "$build/negative/cone.v" --work "$build/negative" "${netlists[@]}" > "$build/negative/trace.log" || true
  grep '^ERROR\|^FAIL' "$build/negative/trace.log" | sed 's/^/tracer on the damaged copy: /' | head -5
  simulated="$build/negative/cone.v"
  [ $whole -eq 1 ] && simulated=$(cat "$build/negative/sources.txt")
fi

# BUILD AND RUN
iverilog -g2012 -DFUNCTIONAL -DSCAN_TOP="$top" -I "$build" -s ifp_scan_tb -o "$build/scan.vvp" \
  $(CLOCK_SOURCE_MODELS=0 DESIGN_SOURCES="$simulated" "$root/scripts/sim_sources.sh" "$build") "$root/tests/scan/ifp_scan_tb.sv" > "$build/build.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$build/build.log" | tail -20; echo "FAIL the scan bench does not build"; exit 1; }
vvp -n "$build/scan.vvp" > "$build/run.log" 2>&1 || true
grep -v 'finish called' "$build/run.log" | tail -32
echo "run time $((SECONDS - start)) s"
tail -n 3 "$build/run.log" | grep -q '^PASS' || { grep -q '^FAIL' "$build/run.log" && echo "FAIL scan shift" || echo "FAIL no verdict from the scan bench"; exit 1; }
echo "PASS scan shift"
