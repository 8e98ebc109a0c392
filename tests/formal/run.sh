#!/usr/bin/env bash
# Proof by k-induction on run_label alone that mutant 99 changes nothing: an entry of the previous-row buffer is
# never loaded while its resolved flag is set.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/formal
mkdir -p "$out"
status=0
timeout 900 sby -f -d "$out/run_label" tests/formal/run_label.sby > "$out/sby.log" 2>&1 || status=$?
{ grep -v '^$' "$out/sby.log" || true; } | tail -4

# sby leaves a file named after its verdict in the task folder, and only PASS passes.
if [ "$status" -eq 0 ] && [ -f "$out/run_label/PASS" ] && grep -q 'DONE (PASS, rc=0)' "$out/sby.log"; then
    echo "PROOF PASS"
else
    echo "PROOF FAIL"
    exit 1
fi
