#!/usr/bin/env bash
# Lone-result latency in the testbench on the RTL, for case $1 (label_pool_lone by default).
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
    echo "$1"
    echo "LATENCY FAIL"
    exit 1
}

case=${1:-label_pool_lone}
out=build/latency
mkdir -p "$out"
test -f "tests/cases/$case/meta.hex" || fail "no case tests/cases/$case"
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"
verilator --version 2>/dev/null | grep -q '^Verilator 5\.' || fail "Verilator 5 is not installed"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-assign unique --x-initial unique \
    -j 3 -CFLAGS -O1 --Mdir "$out/obj" --top-module ace_tb -o bench -Itb -Irtl $models $files \
    > "$out/build.log" 2>&1 || { tail -5 "$out/build.log"; fail "build failed"; }

# The latency test takes held_close and early_close after the named case, and times their lone results as well.
timeout 300 "$out/obj/bench" +verilator+seed+1 +test=latency +case="$case" +period_ns=8.695 \
    > "$out/$case.log" 2>&1 || true
{ grep -v '^- \|^$' "$out/$case.log" || true; } | tail -8
grep -q '^BENCH PASS$' "$out/$case.log" || fail "no BENCH PASS in $out/$case.log"
echo "LATENCY PASS"
