#!/usr/bin/env bash
# The testbench on cases that no run of the sign-off bench takes, each case as a test of its own: the label on the
# PASS and FAIL lines, the output folder, then the cases.
set -uo pipefail
cd "$(dirname "$0")/.."

label=$1
out=$2
shift 2
cases=("$@")
test ${#cases[@]} -gt 0 || { echo "no case given"; echo "$label FAIL"; exit 1; }

mkdir -p "$out"

# A failed build fails every case.
fail_all() {
    echo "$1"
    for case in "${cases[@]}"; do
        echo "$label FAIL $case"
    done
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
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
    || fail_all "cannot read the file list of design.json"

# The bench is built once for every caller of this script and rebuilt only when the content of its sources, the
# cases' reader or the build command changes. The C++ is compiled without optimization: with -O1 a build took
# about 11 minutes on 7 cores, against about 1 minute, for cases that run a few seconds each.
bench=build/case_bench
flags="--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-assign unique --x-initial unique -CFLAGS -O0
    --top-module ace_tb -o bench -Itb -Irtl"
mkdir -p "$bench"
key=$( { verilator --version; echo $flags; cat $models $files tb/*.sv* 2>/dev/null; } | sha256sum | cut -d' ' -f1)
exec 9>"$bench/lock"
flock 9
if [ ! -x "$bench/obj/bench" ] || [ "$(cat "$bench/key" 2>/dev/null)" != "$key" ]; then
    rm -f "$bench/obj/bench" "$bench/key"
    # nproc counts the cores of the taskset that the run is given.
    timeout 900 verilator $flags -j "$(nproc)" --Mdir "$bench/obj" $models $files > "$bench/build.log" 2>&1 \
        || { tail -5 "$bench/build.log"; fail_all "build failed, log in $bench/build.log"; }
    test -x "$bench/obj/bench" && echo "$key" > "$bench/key"
fi
flock -u 9
test -x "$bench/obj/bench" || fail_all "no bench in $bench/obj"

# CASES
# The testbench takes each case as a test of the same name and runs no further case after it. A case passes only
# when the bench exits by itself with status 0, loads that case alone, prints no BENCH FAIL and ends with BENCH PASS,
# so a watchdog stop, a crash or a time-out fails.
limit=${BENCH_TIMEOUT:-120}
status=0
for case in "${cases[@]}"; do
    log=$out/$case.log
    if [ ! -f "tests/cases/$case/meta.hex" ]; then
        echo "no case tests/cases/$case"
        echo "$label FAIL $case"
        status=1
        continue
    fi
    rc=0
    timeout -k 10 "$limit" "$bench/obj/bench" +verilator+seed+1 +test="$case" +period_ns=8.695 > "$log" 2>&1 || rc=$?
    { grep '^BENCH FAIL' "$log" || true; } | head -4
    { grep -v '^- \|^$\|^BENCH FAIL' "$log" || true; } | tail -4
    last=$({ grep -v '^- \|^$' "$log" || true; } | tail -1)
    loaded=$(grep -o '^case [^ ]*:' "$log" | sort -u | tr '\n' ' ')
    if [ "$rc" -eq 124 ] || [ "$rc" -eq 137 ]; then
        echo "time-out after $limit s"
    elif [ "$rc" -ne 0 ]; then
        echo "bench exit status $rc"
    fi
    if [ -n "$loaded" ] && [ "$loaded" != "case $case: " ]; then
        echo "cases loaded: $loaded"
    fi
    if [ "$rc" -eq 0 ] && [ "$loaded" = "case $case: " ] && [ "$last" = "BENCH PASS" ] \
        && ! grep -q '^BENCH FAIL' "$log"; then
        echo "$label PASS $case"
    else
        echo "$label FAIL $case"
        status=1
    fi
done
exit $status
