#!/usr/bin/env bash
# Shift a pattern through every scan chain of a placed or routed database of ace ($1) in Icarus, and hold the
# measured lengths to the netlist's scan flop count and to 400 flops a chain.
set -euo pipefail
cd "$(dirname "$0")/../.."

odb=${1:?usage: tests/scan/run.sh DATABASE.odb}
out=${SCAN_OUT:-build/scan}
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

SCAN_ODB=$odb SCAN_NETLIST=$out/ace.v timeout 900 openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl \
    > "$out/netlist.log" 2>&1 || { echo "SCAN FAIL: netlist"; exit 1; }
expected=$(grep -oE '^\s*sg13g2_sdf[a-z0-9_]+ ' "$out/ace.v" | wc -l)

# The kit's flop models switch Q in the same time step as the clock. Behind a clock tree of zero-delay buffers the
# next flop then samples the new value, so a run-time copy gives every flop 0.1 ns from clock to Q.
sed 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' $cells/sg13g2_stdcell.v > "$out/sg13g2_stdcell.v"
grep -q 'buf #0.1 (Q, int_fwire_IQ);' "$out/sg13g2_stdcell.v" || { echo "SCAN FAIL: flop model"; exit 1; }

iverilog -g2012 -DFUNCTIONAL -o "$out/scan.vvp" -s scan_shift_tb tests/scan/scan_shift_tb.v "$out/ace.v" \
    $cells/sg13g2_udp.v "$out/sg13g2_stdcell.v" \
    $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    > "$out/compile.log" 2>&1 || { grep -v sorry "$out/compile.log" | tail; echo "SCAN FAIL: compile"; exit 1; }
timeout 3600 vvp -n "$out/scan.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log" | grep -v '^VCD' | tail -40
measured=$(sed -n 's/^SCAN FLOPS //p' "$out/run.log")
echo "scan flops in the netlist: $expected, through the chains: ${measured:-none}"
grep -q '^SCAN PASS$' "$out/run.log"
test "${measured:-0}" -eq "$expected" || { echo "SCAN FAIL: $expected scan flops, $measured shifted"; exit 1; }
echo "SCAN CHECK PASSED"
