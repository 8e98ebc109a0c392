Run layout-05: make signoff of 4008623 from an empty build folder
================================================================

One make signoff in a fresh clone of 4008623, from an empty build folder (started at 03:53 on 2026-12-31), rebuilt
the base from synthesis in the frozen outline and ran its sign-off, the project's scripts and both ECO rounds on the
base's final database. The clone stayed at 4008623 for the whole run. 4008623 is c54944f (layout-04's record) with
synthesis mapping the RTL's register arrays one word per entry before the coarse passes, the sign-off fault
rec_empty, an empty signoff/pending, and changes to documents and comments only.

Before the run, sign-off's rtl check alone (``signoff run --only rtl``) on the synthesized netlist of this synthesis
proved all 11,209 registers' next states, 92 outputs, clocks, resets and 2,588 macro inputs equal to the RTL in 416 s;
its only failure was the rtl row that signoff/pending still held then, under which nothing failed.

=====================  ==============================================================
stage                  result (the flow's timing at slow, design area with the macros)
=====================  ==============================================================
synthesis              137,403 cells, 2,734,739 um2 (Yosys chip area)
detail placement       +0.009 ns, TNS 0, 2,488,325 um2 (45%)
clock tree             -0.038 ns, TNS -0.068 ns, hold -0.014 ns, 2,576,198 um2 (47%)
global route           -0.337 ns, TNS -27.0 ns, hold +0.014 ns, 2,591,764 um2 (47%), no overflow
detailed route         0 violations, 0 antenna violations
repair                 rounds at -0.516, -0.491, -0.064 ns; -0.104 ns, TNS -0.93 ns, hold -0.001 ns, 2,594,456 um2
close                  rounds at -0.104 and +0.018 ns; the database after round 1 kept (+0.018 ns, hold +0.002 ns)
trim                   -0.022 ns, hold -0.161 ns: not kept, the close database stands
fix                    reset ports with test_mode at 1 at -0.743 ns: 32 weak reset-path drivers and 7 slow nets
                       mended in round 1 (+0.634 ns), 2 more nets in round 2; +0.048 ns, hold +0.002 ns at fast
final                  2,596,416 um2 (47%), GDS written
sign-off (base)        not ended when this record was written
=====================  ==============================================================

The base's sign-off run
-----------------------

Started at 08:09 on cores 11 to 14. By 09:30 it had passed lock, design, size, structure, equiv (6 of 6),
placement, bench (16 of 16), antenna, coverage, crossings, grid, power, lvs (13 of 13), corners, drc, exceptions,
constrained, clocks, sdc, ir, routing, macros and gatesim (24 of 24), with none failed; rtl, mutants, slack,
electrical, parasitics, levels, goals, faults and record had not reported.

ECO rounds
----------

ECO 1's netlist difference: 49 instances added (no flop), 49 removed, 42 base nets reused and proved. ECO 2's:
88 instances added (24 flops), 9 removed, 64 base nets reused and proved. ECO 2's route stage put each new flop on a
leaf of its own clock tree beside that leaf's nearest load. At 09:30 ECO 2 was in its fix stage and ECO 1 in its
repair.

The project's checks
--------------------

Passed by 04:01: the proof behind survivor 100, the power-up runs, make label-release, make lone-latency and
make stretch-rows. The checks on the final databases had not run when this record was written.

Run time
--------

====================================  ================  =====================
step                                  cores             start to end
====================================  ================  =====================
proof, power-up and case targets      0-2               03:53 to 04:01
synthesis to detail placement         7-14, 8 threads   03:53 to 04:14
clock tree                            3-14, 12 threads  04:14 to 04:55
global route                          3-14              04:55 to 05:21
detailed route                        3-14              05:21 to 06:01
repair                                3-14              06:01 to 06:49
close, trim and fix                   3-14              06:49 to 08:03
final (fill, GDS)                     3-14              08:03 to 08:09
base sign-off run                     11-14             08:09 to (running)
ECO 1 round                           0-3, 4 threads    08:09 to (running)
ECO 2 round                           4-10, 7 threads   08:09 to (running)
ECO 2 sign-off run and views          8-14              not started
ECO 1 sign-off run and views          7-14              not started
====================================  ================  =====================

Beside the run, sign-off's fault check alone (03:40 to 03:49) and its rtl check alone on the synthesized netlist
(cores 0 and 1, from 03:45) ran before the clone was made, and a CI dry run of 4008623 at low priority (from 04:14, ended by
04:49) ran beside placement and the clock tree, which took 41 minutes against 20 in layout-04.

The picture is runs/layout-05-units.png (make units on the base's final database).

Not run or not ended when this record was written: the end of the base's sign-off run, both ECO sign-off runs,
the hand-off views and the project's checks on the final databases.
