#!/usr/bin/env bash
# The divider against integer division: the unit testbench at blob_match's sizes and rhythm, the sweep over every
# operand pair at reduced widths and over random pairs at full width, and blob_match's own testbench, all on the
# divider file given (the tree's by default).
set -euo pipefail
cd "$(dirname "$0")/../.."

divider=${1:-rtl/div_radix16.sv}
out=${2:-build/divider}
mkdir -p "$out"
failed=0

# Verilator, with the latch clock gate of the proofs
build() {
    local name=$1 top=$2 bench=$3
    shift 3
    verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" -Mdir "$out/$name" \
        tests/formal/clk_gate_latch.sv "$divider" "$@" "$bench" > "$out/$name.build.log" 2>&1
}

check() {
    local name=$1 binary=$2 seed=$3 pattern=$4
    local status=0
    timeout 600 "$binary" +verilator+seed+"$seed" > "$out/$name.log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] && grep -q "$pattern.*PASS" "$out/$name.log"; then
        echo "DIVIDER PASS $name: $(grep "$pattern" "$out/$name.log" | tail -1)"
    else
        echo "DIVIDER FAIL $name: $(grep -m1 -E 'ERROR|FAIL' "$out/$name.log" || echo "no result, log in $out/$name.log")"
        failed=1
    fi
}

# UNIT TESTBENCH
if build unit div_radix16_tb tb/unit/div_radix16_tb.sv; then
    for seed in 1 2 3; do
        check "unit-seed$seed" "$out/unit/Vdiv_radix16_tb" "$seed" "^div_radix16_tb:"
    done
else
    echo "DIVIDER FAIL unit: build failed, log in $out/unit.build.log"
    failed=1
fi

# BLOB_MATCH TESTBENCH
# With res_tx and the kit's model of the aperture SRAM
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if build blob_match blob_match_tb tb/unit/blob_match_tb.sv "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" rtl/sram_1p_512x64.sv rtl/blob_match.sv rtl/res_tx.sv; then
    for seed in 1 2 3; do
        check "blob_match-seed$seed" "$out/blob_match/Vblob_match_tb" "$seed" "^blob_match_tb:"
    done
else
    echo "DIVIDER FAIL blob_match: build failed, log in $out/blob_match.build.log"
    failed=1
fi

# SWEEP
# Quotient bits, divisor bits, the ratio form's start bits and the random pairs (0 for every pair).
for sweep in 8,6,3,0 12,4,1,0 16,16,8,300000 20,16,8,300000; do
    IFS=, read -r quotient divisor_bits start_bits random <<< "$sweep"
    name=sweep-$quotient-$divisor_bits
    if build "$name" div_radix16_sweep_tb tb/unit/div_radix16_sweep_tb.sv -GQUOTIENT_BITS="$quotient" \
        -GDIVISOR_BITS="$divisor_bits" -GSTART_BITS="$start_bits" -GRANDOM_CASES="$random"; then
        check "$name" "$out/$name/Vdiv_radix16_sweep_tb" 1 "^div_radix16_sweep_tb "
    else
        echo "DIVIDER FAIL $name: build failed, log in $out/$name.build.log"
        failed=1
    fi
done

if [ "$failed" -eq 0 ]; then
    echo "DIVIDER PASS"
else
    echo "DIVIDER FAIL"
    exit 1
fi
