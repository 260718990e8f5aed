#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/scripts_dev/antenna}
python=${PYTHON:-python3}
rm -rf "$build"
mkdir -p "$build"
misses=0

# CASES
"$python" "$root/tests/antenna/make_cases.py" "$build/cases" || { echo "FAIL the cases cannot be built"; exit 1; }

# EXPECTED VERDICTS
# expect SCRIPT CASE EXIT PATTERN [GDS] [LEF]: SCRIPT on CASE must end with EXIT and print a line that matches PATTERN.
# SCRIPT is check.py, or tile_pins.py for a block's inputs on long wires. A pass shows the summary line, which
# check.py prints first and tile_pins.py last.
expect() {
  local script=$1 case=$2 wanted=$3 pattern=$4 gds=${5:-$build/cases/$2.gds} lef=${6:-$build/cases/$2.lef}
  local inputs=("$gds" --top "$case") summary=head
  if [ "$script" = tile_pins.py ]; then
    inputs=("$gds" "$lef" --top "${case}_pins")
    summary=tail
  fi
  "$python" "$root/tests/antenna/$script" "${inputs[@]}" --work "$build/$case" --threads 1 > "$build/$case.out" 2>&1
  local code=$?
  if [ $code -eq "$wanted" ] && grep -Eq "$pattern" "$build/$case.out"; then
    echo "PASS $case: $("$summary" -1 "$build/$case.out")"
  else
    echo "FAIL $case: exit $code, expected $wanted and /$pattern/"
    sed 's/^/  /' "$build/$case.out" | head -20
    misses=$((misses + 1))
  fi
}

# A gate on 1 mm of Metal2 with no diode, and the same gate with a diode joined on Metal1.
expect check.py antenna_long_wire 1 '^  Ant\.b_Metal2 \(ratio [0-9.]+ against 200'
expect check.py antenna_diode_metal1 0 '^ANTENNA PASS antenna_diode_metal1: no marker in [0-9]+ rules'

# The diode joins only through Metal5, after the Metal2 wire is made. The kit's own deck passes this case.
expect check.py antenna_diode_metal5 1 '^  Ant\.b_Metal2 \(ratio [0-9.]+ against 200'

# A gate in a block whose pin takes a long top wire on Metal3: a diode in the block on Metal1 or in the top on
# Metal3 protects it, a diode in the top joined only through Metal4 does not.
expect check.py antenna_pin_diode_block 0 '^ANTENNA PASS antenna_pin_diode_block: no marker'
expect check.py antenna_pin_diode_metal3 0 '^ANTENNA PASS antenna_pin_diode_metal3: no marker'
expect check.py antenna_pin_diode_metal4 1 '^  Ant\.b_Metal3 \(ratio [0-9.]+ against 200'
grep -q 'u_block (antenna_pin_diode_metal4_block) > u_gate (sg13g2_inv_1)' "$build/antenna_pin_diode_metal4.out" ||
  { echo "FAIL antenna_pin_diode_metal4: the marked gate is not named through the block"; misses=$((misses + 1)); }

# A missing, a truncated and a misnamed layout must fail as well.
expect check.py antenna_missing 1 'no layout at' "$build/cases/antenna_missing.gds"
head -c 600 "$build/cases/antenna_long_wire.gds" > "$build/cases/antenna_truncated.gds"
expect check.py antenna_truncated 1 'klayout ended with'
cp "$build/cases/antenna_diode_metal1.gds" "$build/cases/antenna_misnamed.gds"
expect check.py antenna_misnamed 1 'klayout ended with|reports on'

# TILE INPUTS
# The block's input takes 1.5 mm of Metal3: it fails with the gate alone and passes with a diode on Metal1.
expect tile_pins.py antenna_tile 1 '^TILE PINS FAIL: 1 of 1 inputs over the limit: data_in$'
expect tile_pins.py antenna_tile_diode 0 '^TILE PINS PASS: 1 inputs'

# An abstract whose pin is off the block's metal, a missing abstract and a truncated layout must fail as well.
sed -E 's/RECT ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)/RECT \1 0.200 \3 0.500/' "$build/cases/antenna_tile_diode.lef" \
  > "$build/cases/antenna_tile_moved.lef"
expect tile_pins.py antenna_tile_moved 1 'pin data_in has no Metal3 under' "$build/cases/antenna_tile_diode.gds"
expect tile_pins.py antenna_tile_missing 1 'no file at .*antenna_tile_missing.lef' "$build/cases/antenna_tile.gds"
head -c 600 "$build/cases/antenna_tile.gds" > "$build/cases/antenna_tile_truncated.gds"
expect tile_pins.py antenna_tile_truncated 1 'cannot read' "$build/cases/antenna_tile_truncated.gds" \
  "$build/cases/antenna_tile.lef"

[ $misses -eq 0 ] && echo "PASS antenna deck: every case as expected" || echo "FAIL antenna deck: $misses cases not as expected"
[ $misses -eq 0 ]
