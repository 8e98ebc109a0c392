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
sign-off (base)        SIGNOFF FAIL, 29 passed, failed rtl
=====================  ==============================================================

The base's sign-off run
-----------------------

Started at 08:09 on cores 11 to 14 and ended at about 10:13 with SIGNOFF FAIL: 29 checks passed and rtl failed. The rtl
check alone took 6,636 s.

- rtl: ports, 92 outputs, clocks, resets and 2,588 macro inputs proved equal to the RTL. "888 of 11196 registers'
  next states differ": 888 registers unmatched (run_label's seen_prev, seen_cur and fresh vectors, 256 each, its
  close_row, close_label and fresh_label registers, the dividers' quotient, remainder and shift registers, res_tx's
  entry_0 and entry_1 and res_data bits 40 and 41), 4 undecided, and 13 registers of the RTL with no partner
  (run_label's op_seen and op_seen_label[0..7], blob_match's area_triple[0], area_triple[18], cx_area_triple[0] and
  divisor_held[0]). Synthesis merges op_seen_label[k] with runs_wr_data[k] into one flop whose output net is named
  op_seen_label[k]; the synthesized and the final netlist hold the same merged flop.
- Setup at slow with 5% OCV +0.0476 ns in the func mode and +0.634 ns in the shift mode; hold +0.0016 ns at fast.
  Port skew 0.397 ns, clock slew 79.8 ps, no pin over a slew, capacitance or fanout limit (electrical 19 of 19).
- Power 38.62 mW at the workload (clock 15.56 mW), IR drop 0.1005% (1.21 mV), utilization 46.93%, 68,409 logic
  cells (1,449,181 um2), DRC 0, LVS passes, faults 3 of 3, mutants 90% and 85%, coverage 99.35% and 99.06%,
  gatesim 24 of 24, bench 16 of 16.

Sign-off's rtl check alone, run on the databases of this run's stages, passes on the synthesized netlist (all
11,209 registers, 416 s) and fails on those after scan stitching, resizing and the clock tree (outputs, loops only in
the final netlist, about 2,300 registers, and the same 13 registers of the RTL with no partner). The break therefore
comes in one of the stages from floorplan to scan stitching; its cause was not found in this run.

ECO rounds
----------

ECO 1's netlist difference: 49 instances added (no flop), 49 removed, 42 base nets reused and proved. Its repair
reached +0.048 ns in its second round (touched paths +0.149 ns) with no electrical pin over a limit; its fix stage
had started at 09:46 and not ended when the run was stopped.

ECO 2's netlist difference: 88 instances added (24 flops), 9 removed, 64 base nets reused and proved. ECO 2's route
stage put each new flop on a leaf of its own clock tree beside that leaf's nearest load. Its repair found 22 pins of
touched nets over a limit after its first round and none after its second (touched paths +0.031 ns); its fix stage
mended 6 nets (+0.059 ns, hold +0.002 ns). ECO count: 110 added, 9 removed, 3 resized, 2 moved of 90,116 (pass); scan
shift of 11,099 flops passes. Its sign-off run started at about 10:13 on cores 8 to 14 and had passed lock, frozen
(6 of 6), equiv (6 of 6), bench (16 of 16), crossings, placement, coverage and antenna, with none failed, when the run
was stopped at about 10:25. It has no verdict; its electrical check had not reported.

The project's checks
--------------------

Passed by 04:01: the proof behind survivor 100, make label-release, make lone-latency and make stretch-rows.

make power-up failed: its Verilator build was ended by the check's 900 s time-out, since sign-off's rtl check, run
alone before the clone was made, shared cores 0 and 1 with it. Run again in the clone from 10:15, it had no result
when the run was stopped.

Not run: the base's own checks on its final database (views and their failing case, IR feed points, scan and its
failing case, xcheck, floorplan, ECO readiness and its failing case), ECO 1's sign-off run and both ECOs' hand-off
views.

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
base sign-off run                     11-14             08:09 to about 10:13
ECO 1 round                           0-3, 4 threads    08:09 to (stopped in its fix stage)
ECO 2 round                           4-10, 7 threads   08:09 to before 10:13
ECO 2 sign-off run                    8-14              about 10:13 to (stopped at about 10:25)
ECO 1 sign-off run and views          7-14              not started
====================================  ================  =====================

Beside the run, sign-off's fault check alone (03:40 to 03:49) and its rtl check alone on the synthesized netlist
(cores 0 and 1, from 03:45) ran before the clone was made, and a CI dry run of 4008623 at low priority (from 04:14,
ended by 04:49) ran beside placement and the clock tree, which took 41 minutes against 20 in layout-04. From about
09:00 sign-off's rtl check alone ran on the databases after scan stitching, resizing and the clock tree, on cores
outside the run's.

The picture is runs/layout-05-units.png (make units on the base's final database).
