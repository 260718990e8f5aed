#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/scripts_dev/scan}
mkdir -p "$build"

negative=0
top=ifp_array
while [ $# -gt 0 ]; do
  case "$1" in
    --negative) negative=1; shift ;;
    --top) top=$2; shift 2 ;;
    *) break ;;
  esac
done
[ $# -gt 0 ] || { echo "usage: run.sh [--negative] [--top NAME] TOP_NETLIST [BLOCK_NETLIST...]"; echo "FAIL no netlist given"; exit 1; }
netlists=("$@")

# NEGATIVE COPY
# --negative ties the scan enable of the first scan flop low in a copy, so that flop stops shifting.
if [ $negative -eq 1 ]; then
  python3 - "${netlists[0]}" "$build/negative.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
flop = re.search(r"\bsg13g2_sdf\w+\s+[^(]+\((.*?)\);", text, re.S)
match = flop and re.search(r"\.SCE\s*\(([^()]*)\)", flop.group(1))
if match is None:
    sys.exit("FAIL no scan flop to damage")
start = flop.start(1) + match.start(1)
open(sys.argv[2], "w").write(text[:start] + "1'b0" + text[flop.start(1) + match.end(1):])
print(f"negative: scan enable {match.group(1).strip()} of the first scan flop tied low")
PY
  netlists[0]=$build/negative.v
fi

# CHAINS
# The simulator reads the netlists as the tracer did, with clashing names mended.
python3 "$root/tests/scan/scan_chains.py" --top "$top" --include "$build/scan_chains.svh" \
  --sources "$build/sources.txt" --work "$build" "${netlists[@]}"

# BUILD AND RUN
iverilog -g2012 -DFUNCTIONAL -DSCAN_TOP="$top" -I "$build" -s ifp_scan_tb -o "$build/scan.vvp" \
  $(DESIGN_SOURCES="$(cat "$build/sources.txt")" "$root/scripts/sim_sources.sh" "$build") "$root/tests/scan/ifp_scan_tb.sv" > "$build/build.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$build/build.log" | tail -20; echo "FAIL the scan bench does not build"; exit 1; }
vvp -n "$build/scan.vvp" > "$build/run.log" 2>&1 || true
grep -v 'finish called' "$build/run.log" | tail -25
tail -n 3 "$build/run.log" | grep -q '^PASS' || { grep -q '^FAIL' "$build/run.log" || echo "FAIL no verdict from the scan bench"; exit 1; }
