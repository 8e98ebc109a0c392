Run adders-01: carry chains without the Kogge-Stone map
=======================================================

The head's layout is at the area limit: trial-04's repair stage ended at 2,647,186 um2 of flow design area, which
with the ECO allowance of 500 instances reads just over the specification's 48%. Synthesis mapped every carry chain
with the flow platform's Kogge-Stone lookahead (an extra map in both synth calls), which no document asked for. In
the trial's worst paths after global routing (the ratio divider's start steps and a cy divider's steps) the
subtractions still came out of ABC as chains of nand2 and nand3 cells, about 20 deep for each radix-4 step.

Adders-01 synthesized 7f6e3a0's RTL with the extra map taken out (Yosys's own lookahead map) and placed it in the
frozen floorplan through detailed placement on 2 threads (cores 5 and 6). Trial-04 is the same RTL with the map, on
8 threads. The thread counts differ, so the placement figures compare two placements, not one; synthesis itself does
not depend on them.

=======================  ====================================  ====================================
stage                    trial-04 (Kogge-Stone map, 8 threads)  adders-01 (own map, 2 threads)
=======================  ====================================  ====================================
synthesis, mapped area   2,870,991 um2, 144,056 cells           2,856,939 um2, 142,193 cells
global placement         -1.128 ns, TNS -32.1 ns, 2,560,375     -0.537 ns, TNS -20.4 ns, 2,550,243
electrical repair        -0.157 ns, TNS -4.2 ns, 2,519,712      -0.005 ns, TNS -0.005 ns, 2,508,434
detailed placement       -0.126 ns, TNS -2.6 ns                 -0.089 ns, TNS -0.3 ns
=======================  ====================================  ====================================

Areas after synthesis are Yosys's, with ABC's buffers and the macros; the others are the flow's design area with
the macros. The mapped area fell by 14,052 um2 and the placed area by 11,278 um2 (0.20 points of the core). The worst
path at detailed placement moved from span_fill's group counter to its map words (-0.126 ns) to the stepper's run
flag to the same map words (-0.089 ns), with ideal clocks.

The flow now synthesizes without the extra map (flow/synth.tcl). The tree, routing and sign-off were not run on this
netlist here; trial-05 takes it with the head's RTL.
