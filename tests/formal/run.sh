#!/usr/bin/env bash
# Proofs by k-induction: on run_label alone, that mutant 99 changes nothing (an entry of the previous-row buffer is
# never loaded while its resolved flag is set), and on group_fifo at two words, that groups leave in order, counted
# in groups through run words and pairs, and that the groups held are the writes less the reads, with no write when
# full and no read when empty.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/formal
mkdir -p "$out"
failed=0

# sby leaves a file named after its verdict in the task folder, and only PASS passes.
prove() {
    local name=$1 sby=$2 task=${3:-}
    local folder="$out/$name"
    local status=0
    timeout 900 sby -f -d "$folder" "$sby" $task > "$out/$name.log" 2>&1 || status=$?
    { grep -v '^$' "$out/$name.log" || true; } | tail -4
    if [ "$status" -ne 0 ] || [ ! -f "$folder/PASS" ] || ! grep -q 'DONE (PASS, rc=0)' "$out/$name.log"; then
        echo "FAIL $name"
        failed=1
    fi
}

prove run_label tests/formal/run_label.sby
prove group_fifo_depth2 tests/formal/group_fifo.sby depth2

if [ "$failed" -eq 0 ]; then
    echo "PROOF PASS"
else
    echo "PROOF FAIL"
    exit 1
fi
