#!/usr/bin/env bash
# Cycle equivalence of group_fifo, run_cut and the divider's centroid forms against the same files at an earlier
# revision, for changes that must keep every output in every cycle, by Yosys equiv_simple and equiv_induct on state
# matched by name.
set -euo pipefail
cd "$(dirname "$0")/../.."

ref=${1:-}
test -n "$ref" || { echo "EQUIV FAIL: no revision given"; exit 1; }
out=build/equiv
mkdir -p "$out"
failed=0

# Each unit is proved at its default parameters and at the values that change its structure. The divider is proved
# in blob_match's centroid forms only (commas join parameters), since its start-step form runs another schedule.
declare -A settings=(
    [group_fifo]="default GROUP_DEPTH=2 GROUP_DEPTH=5"
    [run_cut]="default QUEUE_DEPTH=4 QUEUE_DEPTH=16 EXACT_ROOM=0 PAIR_TAKE=0"
    [div_radix16]="STEP_AT_START=0,HOLD_QUOTIENT=1 STEP_AT_START=0,QUOTIENT_BITS=20"
)

for unit in group_fifo run_cut div_radix16; do
    git show "$ref:rtl/$unit.sv" > "$out/$unit.ref.sv" || { echo "EQUIV FAIL $unit: no rtl/$unit.sv at $ref"; exit 1; }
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
read_slang --top $unit --single-unit --ignore-timing $parameter tests/formal/clk_gate_latch.sv rtl/$unit.sv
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
