#!/usr/bin/env bash
# Cycle equivalence of group_fifo, run_cut, span_fill and the divider's centroid forms against the same files at an earlier
# revision, for changes that must keep every output in every cycle, by Yosys equiv_simple and equiv_induct on state
# matched by name.
set -euo pipefail
cd "$(dirname "$0")/../.."

# --gate FILE proves FILE in place of the tree's copy of the unit that it is named after, and that unit alone, with
# its logs in build/equiv/gate.
gate_file=""
out=build/equiv
if [ "${1:-}" = --gate ]; then
    gate_file=${2:-}
    shift 2 || true
    test -f "$gate_file" || { echo "EQUIV FAIL: no file $gate_file to compare"; exit 1; }
    out=build/equiv/gate
fi
ref=${1:-}
test -n "$ref" || { echo "EQUIV FAIL: no revision given"; exit 1; }
mkdir -p "$out"
failed=0

# Each unit is proved at its default parameters and at the values that change its structure. The divider is proved
# in blob_match's centroid forms only (commas join parameters), since its start-step form runs another schedule.
declare -A settings=(
    [group_fifo]="default GROUP_DEPTH=2 GROUP_DEPTH=5"
    [run_cut]="default QUEUE_DEPTH=4 QUEUE_DEPTH=16 EXACT_ROOM=0 PAIR_TAKE=0"
    [div_radix16]="STEP_AT_START=0,HOLD_QUOTIENT=1 STEP_AT_START=0,QUOTIENT_BITS=20"
    [span_fill]="default"
)

units="group_fifo run_cut div_radix16 span_fill"
if [ -n "$gate_file" ]; then
    units=$(basename "$gate_file" .sv)
    test -n "${settings[$units]:-}" || { echo "EQUIV FAIL: $gate_file names no unit of the proof"; exit 1; }
fi

for unit in $units; do
    git show "$ref:rtl/$unit.sv" > "$out/$unit.ref.sv" || { echo "EQUIV FAIL $unit: no rtl/$unit.sv at $ref"; exit 1; }
    gate=${gate_file:-rtl/$unit.sv}
    for setting in ${settings[$unit]}; do
        name=$unit-$setting
        parameter=""
        [ "$setting" = default ] || parameter="-G ${setting//,/ -G }"

        # The latch clock gate of the proofs keeps the head's gated loads as they are in silicon.
        cat > "$out/$name.ys" <<SCRIPT
read_slang --top $unit --single-unit --ignore-timing $parameter tests/formal/clk_gate_latch.sv $out/$unit.ref.sv
prep -top $unit
flatten
rename $unit gold
design -stash gold
read_slang --top $unit --single-unit --ignore-timing $parameter tests/formal/clk_gate_latch.sv $gate
prep -top $unit
flatten
rename $unit gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
async2sync
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
SCRIPT
        status=0
        timeout 600 yosys -q -l "$out/$name.log" "$out/$name.ys" > /dev/null 2>&1 || status=$?
        result=$({ grep 'Of those cells' "$out/$name.log" || true; } | tail -1 | sed 's/^ *//')
        if [ "$status" -eq 0 ] && grep -q ' 0 are unproven' <<< "$result"; then
            echo "EQUIV PASS $name: $result"
        else
            echo "EQUIV FAIL $name: ${result:-no result, log in $out/$name.log}"
            failed=1
        fi
    done
done

if [ "$failed" -eq 0 ]; then
    echo "EQUIV PASS"
else
    echo "EQUIV FAIL"
    exit 1
fi
