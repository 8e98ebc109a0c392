Run layout-04: make signoff of fb977ec from an empty build folder
================================================================

One make signoff in a fresh clone of fb977ec, from an empty build folder (started at 16:19 on 2026-12-30), rebuilt the base from
synthesis in the frozen outline and ran its sign-off, the project's scripts and both ECO rounds on the base's final
database. fb977ec is 8fec4a5 (span_fill's compares, the mended ECO repair sizing, the slow_row fault patch and ECO
2's exception names) with three flow mends: ECO repair also repairs while a touched net has a pin over a slew,
capacitance or fanout limit, each new flop of an ECO joins the nearest leaf of its own clock tree with room under
the fanout limit, and the fix stage buffers every slow driver on a reset path in the shift mode.

The clone was moved twice while the run went on, each time to a commit that changes no input of a stage that had
already run:

- At 19:58, after the base's fix stage and before its sign-off run, to 0504115: the testbench's result_pace case
  (1b9487a, which changes tb/, tests/cases/, model/, the ECO model patches and the documents) and an empty
  signoff/pending. The base's and ECO 2's sign-off runs therefore ran the bench with result_pace. The make targets
  label-release, lone-latency and stretch-rows had run at the start with fb977ec's testbench.
- At 21:38, after ECO 1's round had stopped in its repair, to 89e9b50, which changes flow/eco_repair.tcl only. ECO
  1's round was then run again from its repair stage (make eco ECO=eco1), outside make signoff. ECO 1's sign-off
  run and views did not run.

=====================  ==============================================================
stage                  result (the flow's timing at slow, design area with the macros)
=====================  ==============================================================
synthesis              135,482 cells, 2,733,627 um2 (Yosys chip area)
detail placement       -0.186 ns, TNS -0.2 ns, 2,493,683 um2 (45%)
clock tree             -0.011 ns, TNS -0.015 ns, 2,590,365 um2
global route           -0.493 ns, TNS -15.4 ns, 2,610,995 um2 (47%), no overflow
detailed route         0 violations, 0 antenna violations
repair                 rounds at -0.789, -1.373, -0.111 ns; -0.055 ns, TNS -0.23 ns, 2,615,581 um2
close                  rounds at -0.055, +0.052, +0.028 ns; round 2's database kept (+0.052 ns, hold -0.002 ns)
trim                   +0.108 ns, hold +0.012 ns at slow and +0.010 ns at fast, kept
fix                    no net to mend; reset ports with test_mode at 1 +1.293 ns
final                  2,618,124 um2 (47%), GDS written
sign-off (base)        SIGNOFF FAIL, 29 passed; failed rtl
=====================  ==============================================================

Global route gave trial-10's figures exactly (-0.493 ns, TNS -15.4 ns), as the netlist is the same.

The base's sign-off run
-----------------------

SIGNOFF FAIL, 29 passed; failed rtl

ECO rounds
----------

ECO 1's netlist difference mapped with 51 instances added, 49 removed and 27 base nets reused and proved, ECO 2's
with 65 added (24 flops), 9 removed and 39 base nets reused and proved.

- ECO 2: the route stage put each of its 24 new flops on a leaf of its own clock tree with room under the fanout
  limit, beside that leaf's nearest load (0 to 99 um from where the patch had placed it, the six blob_match flags on
  bank leaves 0 to 28 um away). After the route, 18 pins of touched nets were over a slew, capacitance or fanout
  limit with every touched path meeting timing (+0.159 ns at slow, hold +0.066 ns at fast), so the repair ran one
  round, which left none (+0.154 ns, hold +0.066 ns). The fix stage found no net to mend. The ECO count gives 78
  instances added, 9 removed, 0 resized and 0 moved of 92,305, 112 nets rerouted. The scan check shifts 11,099
  flops. Its sign-off run started at 22:52 and was stopped at 23:16, after lock, design and size had
  passed, since it could not end in the time left, so ECO 2 has no sign-off verdict from layout-04.
- ECO 1: the first round of its repair stopped on ``[ERROR EST-0104] inconsistent parasitics state``, with the
  touched paths at -1.595 ns (TNS -518.4 ns) and 8 pins of touched nets over a limit. The round had resized one slow
  buffer by replace_cell and then inserted a buffer beside the extracted wires. With the resize moved to a direct
  edit of the database after the round's repair (89e9b50), the round was run again from its repair stage: two rounds, the
  first buffering 12 slow stages and resizing one buffer, took the touched paths and the whole design to +0.074 ns at
  slow with hold +0.218 ns at fast on the touched paths and no pin of a touched net over a limit. The fix stage
  found no net to mend. The ECO count gives 79 instances added, 49 removed, 1 resized and 0 moved of 92,305, 153 nets
  rerouted, and the scan check shifts 11,075 flops. ECO 1's sign-off run and views were not run in this session, so
  ECO 1 has no sign-off figures from layout-04.

The project's checks
--------------------

Passed: the proof behind survivor 100, the power-up runs (6 of 6), make label-release (3 of 3), make lone-latency
(14 of 14) and make stretch-rows (8 of 8), all with fb977ec's testbench at the start of the run; the floorplan
check; the scan check on the base (11,075 flops) and its failing case; the four-state checks; the IR feed points
against the final database; ECO readiness (compare slack 0.565 ns at slow, sorter density 54.8%, 47.47% with both
ECOs and the allowance) and its failing case; the views check and its failing case, in which the fast view written
beside the slow one fails on 12 items.

Run time and memory
-------------------

====================================  ================  =====================
step                                  cores             start to end
====================================  ================  =====================
proof, power-up and case targets      0-2               16:19 to 16:34
synthesis to detail placement         7-14, 8 threads   16:19 to 16:33
clock tree                            3-14, 12 threads  16:33 to 16:53
global route                          3-14              16:53 to 17:13
detailed route                        3-14              17:13 to 17:47
repair                                3-14              17:47 to 18:37
close, trim and fix                   3-14              18:37 to 19:57
final (fill, GDS)                     3-14              19:57 to 19:59
base sign-off run                     11-14             19:59 to 22:01
ECO 1 round to its failed repair      0-3, 4 threads    19:59 to 21:38
ECO 2 round (GDS, scan check, count)  4-10, 7 threads   19:59 to 21:36
the base's own checks and views       0-6               22:01 to 22:12
ECO 1 round from its repair           0-3, 4 threads    21:39 to 22:43
ECO 2 repair again (89e9b50)          8-14, 7 threads   22:10 to 22:40
ECO 2 sign-off run                    0-14              22:52 to 23:16, stopped
ECO 1 sign-off run and views          not run
ECO 2 views                           not run
====================================  ================  =====================

The repair stage took 50 minutes against 35 in layout-03, and the base's sign-off run two hours against 47
minutes: a CI dry run at low priority (19:59 to 20:52) and the testbench work for result_pace (cores 0 to 2) ran
beside them, and from 20:00 both ECO rounds. The figures are not affected, since every stage runs at a fixed thread
count.

ECO 2's repair ran again under ECO 2's sign-off step, since the clone's move to 89e9b50 changed its script. It
wrote the same database (the fix and final stages found their inputs unchanged and were kept), so the scan check
and the count of the first round stand. make signoff itself was stopped at 22:19, so that its ECO 1 sign-off step
would not start on a round still running, and ECO 2's sign-off run, which that step had started at 22:40, was stopped and started again at 22:52 on all
cores.

The picture is runs/layout-04-units.png (make units on the base's final database).

runs/signoff.csv holds layout-04's figures for ace. Its ace_eco2 rows are still layout-03's and its ace_eco1 rows
release 1.1's, since no ECO sign-off run of layout-04 reached its end.

Not run or unchecked: ECO 1's and ECO 2's sign-off runs to a verdict, both ECOs' hand-off views, and a make signoff
of one commit from start to end. The fix stage's new reset-path rule found no miss to mend, so it is not yet seen
working on one.
