#!/usr/bin/env bash
# The testbench from a random power-up state: each case runs first in its test, right after the initial reset, with
# every register and memory bit of the model drawn at random (+verilator+rand+reset+2), at seeds 1 to 3. With
# RESET_FILL=0 the same runs start from zeros, and with RESET_FILL=1 from ones, the same state at every seed.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/power_up
mkdir -p "$out"
fill=${RESET_FILL:-2}
runs=("test=latency case=first3_rank" "test=labels case=label_pool")

# A failed build fails every run.
fail_all() {
    echo "$1"
    echo "POWER UP FAIL"
    exit 1
}

# BUILD
test -n "${PDK_ROOT:-}" || fail_all "PDK_ROOT is not set"
verilator --version 2>/dev/null | grep -q '^Verilator 5\.' || fail_all "Verilator 5 is not installed"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
rm -f "$out/obj/bench"
timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-assign unique --x-initial unique \
    -j 3 -CFLAGS -O1 --Mdir "$out/obj" --top-module ace_tb -o bench -Itb -Irtl $models $files \
    > "$out/build.log" 2>&1 || { tail -5 "$out/build.log"; fail_all "build failed, log in $out/build.log"; }
test -x "$out/obj/bench" || fail_all "no bench in $out/obj"

# RUNS
# A run passes only when the bench exits by itself with status 0, prints no BENCH FAIL and ends with BENCH PASS, so
# a watchdog stop, a crash or a time-out fails.
limit=${BENCH_TIMEOUT:-120}
status=0
for run in "${runs[@]}"; do
    read -r test case <<< "$run"
    for seed in 1 2 3; do
        name="${test#test=}-${case#case=}-$seed"
        log=$out/$name.log
        rc=0
        timeout -k 10 "$limit" "$out/obj/bench" +verilator+seed+$seed +verilator+rand+reset+$fill +"$test" +"$case" \
            +period_ns=8.695 > "$log" 2>&1 || rc=$?
        last=$({ grep -v '^- \|^$' "$log" || true; } | tail -1)
        if [ "$rc" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
            echo "POWER UP PASS $name"
        else
            { grep -A2 '^BENCH FAIL' "$log" || true; } | head -3
            [ "$rc" -eq 0 ] || echo "bench exit status $rc"
            echo "POWER UP FAIL $name"
            status=1
        fi
    done
done
exit $status
