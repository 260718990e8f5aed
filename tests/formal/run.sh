#!/usr/bin/env bash
# Runs the proof of the window answers' hold exception (axil_answers.sby), then the negative task, whose harness
# drops the load enable and so must fail. Exit 0 only when the proof passes and the negative task fails.
set -uo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
work="${BUILD_DIR:-$here/../../build/formal}"
mkdir -p "$work"
work="$(cd "$work" && pwd)"
cd "$here"
sby -f -d "$work/prove" axil_answers.sby prove >"$work/prove.log" 2>&1
prove=$?
sby -f -d "$work/negative" axil_answers.sby negative >"$work/negative.log" 2>&1
negative=$?
tail -n 1 "$work/prove.log" "$work/negative.log"
if [ "$prove" -ne 0 ]; then
  echo "axil_answers: FAIL, the proof did not pass (see $work/prove.log)"
  exit 1
fi
if [ "$negative" -eq 0 ] || ! grep -q "DONE (FAIL" "$work/negative.log"; then
  echo "axil_answers: FAIL, the negative task did not fail as it must (see $work/negative.log)"
  exit 1
fi
echo "axil_answers: PASS, proved; the negative task fails"
