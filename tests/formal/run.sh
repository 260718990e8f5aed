#!/usr/bin/env bash
# Runs each proof and its negative task. The proof of the window answers (axil_answers.sby) has a negative task
# that drops the load enable, and the proof of the configuration copies (config_copy.sby) one that reads the register
# through two stages. Exit 0 only when both proofs pass and both negative tasks fail.
set -uo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
work="${BUILD_DIR:-$here/../../build/formal}"
mkdir -p "$work"
work="$(cd "$work" && pwd)"
cd "$here"
status=0

for proof in axil_answers config_copy; do
  sby -f -d "$work/$proof/prove" $proof.sby prove >"$work/$proof.prove.log" 2>&1
  prove=$?
  sby -f -d "$work/$proof/negative" $proof.sby negative >"$work/$proof.negative.log" 2>&1
  negative=$?
  tail -n 1 "$work/$proof.prove.log" "$work/$proof.negative.log"
  if [ "$prove" -ne 0 ]; then
    echo "$proof: FAIL, the proof did not pass (see $work/$proof.prove.log)"
    status=1
  elif [ "$negative" -eq 0 ] || ! grep -q "DONE (FAIL" "$work/$proof.negative.log"; then
    echo "$proof: FAIL, the negative task did not fail as it must (see $work/$proof.negative.log)"
    status=1
  else
    echo "$proof: PASS, proved; the negative task fails"
  fi
done

exit $status
