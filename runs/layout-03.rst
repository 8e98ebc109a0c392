Run layout-03: make signoff of 76554a8 from an empty build folder
=================================================================

One make signoff of 76554a8 in a fresh clone (23:22 to 03:59, 277 minutes) rebuilt the base from synthesis in the frozen outline
and ran its sign-off, the project's scripts and both ECO rounds on the base's final database. 76554a8 has the RTL,
constraints and flow of 1e3b719. It is not signed off.

=====================  ==============================================================
stage                  result (the flow's timing at slow, design area with the macros)
=====================  ==============================================================
synthesis              138,294 cells, 2,773,889 um2 (Yosys chip area)
detail placement       +0.019 ns, TNS 0.0 ns, 2,491,495 um2 (45.04%)
clock tree             -0.134 ns, TNS -1.0 ns, 2,581,748 um2
global route           -0.854 ns, TNS -443.8 ns, 2,595,342 um2 (46.91%), no overflow
detailed route         0 violations; 17 antenna violations, 0 after the router's repair
repair                 rounds at -0.816, -0.775, -0.811 ns; -0.776 ns, TNS -116.9 ns, 2,604,339 um2
close                  rounds at -0.776, -0.421, -0.304, -0.381 ns; round 3's database kept (-0.304 ns)
trim                   -0.399 ns, not kept
fix                    -0.263 ns, TNS -5.35 ns, hold +0.025 ns at slow and +0.012 ns at fast, no pin over a limit
final                  2,607,495 um2 (47.13%), GDS written
sign-off (base)        SIGNOFF FAIL, 25 passed; failed power, ir, electrical, faults; open slack
=====================  ==============================================================

The base's sign-off run
-----------------------

- slack: setup -0.263 ns at slow in the func mode, 63 of 22,846 endpoints, TNS -5.35 ns, all in span_fill's map
  words (``g_window[1].entry_group[3]`` to ``map_word[1119]``). In the shift mode the 8 ns bound on rst_core_n is
  missed by 0.191 ns at 5 endpoints (``rst_core_n`` to ``u_edge_step.g_lane[0].live_end[1]``), through an
  inv_1 and a nor2_1 that drive 151 fF and 100 fF with 1.37 ns and 1.29 ns of slew. The flow's fix stage read the
  same -0.191 ns and has no repair for it. Hold passes at every corner, worst +0.012 ns at fast.
- power, ir and electrical: each check passed and failed only because signoff/pending still held layout-01's rows
  (``nothing fails under the pending row: remove the row``). Power at the workload is 38.50 mW at typical (clock
  15.27 mW), static IR drop 0.115% (1.38 mV) on VDD and 0.097% (1.17 mV) on VSS, and no pin is over a slew,
  capacitance or fanout limit at any corner.
- faults: the slow_row fault patch did not apply to run_cut (``1 out of 2 hunks FAILED``), since its context
  still had an earlier comment on the four-group test.
- Passed: lock, design, size, structure, equiv, antenna, placement, bench (16 of 16), crossings, coverage (99.35% of
  lines, 99.06% of branches), parasitics, corners, grid, drc, constrained, exceptions, clocks, sdc, lvs, routing,
  gatesim, macros, mutants (27 of 30, control 17 of 20), rtl, goals. Port skew 0.350 ns on clk_core at slow, clock
  slew 82.0 ps at typical. bench_row_cycles 512 and bench_result_latency 10.

ECO rounds
----------

Both ECO netlist differences mapped on the routed base this time (layout-01's stopped there): ECO 1 with 51
instances added, 49 removed and 27 base nets reused and proved, ECO 2 with 60 added (24 flops), 9 removed and 31
base nets reused and proved.

- ECO 2 reached GDS. Its repair took the touched paths to +0.325 ns at slow and hold +0.066 ns at fast in two
  rounds, and left the rest of the design at the base's figures. The ECO count gives 94 instances added, 9 removed,
  0 resized and 0 moved of 90,686, and sign-off's goals 77 cells changed and 0 moved. The scan check shifts 11,099
  flops. Its sign-off run ended SIGNOFF FAIL with 24 passed, failed frozen, power, ir, clocks and electrical, and
  setup open as in the base. The clocks check found 12 register clock pins at 259.2 ps against 150 ps at typical,
  on the two blob_match bank leaves that took ECO 2's six new flops. Those flops sit about 300 um from the other
  loads of their leaves (leaf nets of 98 x 333 um and 103 x 340 um). The frozen check failed because its exceptions
  named the flops ``u_blob_match.bridge*`` and ``aperture_count*``, where the rebased RTL has
  ``g_bank[0..1].bridge_q`` and ``count_q``. Power (38.53 mW), IR drop and the electrical limits passed, as in the
  base.
- ECO 1's round stopped in its repair. After its route the touched paths stood at -1.671 ns (TNS -576.3 ns), where
  the inverted tie rule puts an inv_1 with 25 loads and a nor2_1 of 1.35 ns slew in front of every lane-1 compare of
  the sorter. The repair's first step resizes buffers among the slow stages, and replace_cell stopped on
  ``lib_cell must be a single lib cell`` (STA-0116), since ``get_lib_cells */sg13g2_buf_N`` returns the cell of
  both corners' libraries. No ECO 1 database was built, and its sign-off run had none to judge.

After the run, the repair with one lib cell given to replace_cell was run alone on ECO 1's route database from this
make signoff (4 threads, cores 0 to 3). It buffered 21 slow stages over two rounds and reached +0.053 ns on the
touched paths at slow, hold +0.191 ns at fast, and -0.268 ns for the whole design (the base's span_fill paths, 0.005
ns worse). The later ECO stages and a sign-off run of that database were not run.


The project's checks
--------------------

Passed: the scan check on the base (11,075 flops) and its failing case, the views check and its failing case, the
IR feed points against the final database, the four-state checks, the floorplan check (45.2% at detailed placement,
cells 1,344,260 um2, ECO allowance 7,991 um2), ECO readiness (compare slack 0.879 ns at slow, sorter density 49.1%,
47.28% with both ECOs and the allowance) and its failing case, the proof behind survivor 100, the power-up runs,
make label-release (3 of 3), make lone-latency (14 of 14) and make stretch-rows (8 of 8).

After the run, the slow_row fault patch with its context mended applied, and ``signoff run --only faults`` passed
both faults. ECO 2's frozen exceptions with the rebased names passed ``signoff run --only frozen`` on ECO 2's
database, 6 of 6 items.


Run time and memory
-------------------

====================================  ================  =====================
step                                  cores             start to end
====================================  ================  =====================
proof, power-up and case targets      0-2               23:22 to 23:34
synthesis to detail placement         7-14, 8 threads   23:22 to 23:33
clock tree                            3-14, 12 threads  23:33 to 23:49
global route                          3-14              23:49 to 00:05
detailed route                        3-14              00:05 to 00:25
repair                                3-14              00:25 to 01:00
close, trim and fix                   3-14              01:00 to 01:58
final (fill, GDS)                     3-14              01:58 to 02:08
base sign-off run                     11-14             02:08 to 02:55
ECO 1 round (stopped in its repair)   0-3, 4 threads    02:08 to 02:44
ECO 2 round (GDS, scan check, count)  4-10, 7 threads   02:08 to 03:20
the base's own checks and views       0-6               02:55 to 03:05
ECO 2 sign-off run and views          8-14, 3-14        03:20 to 03:56
ECO 1 sign-off run and views          7-14, 3-14        not run (no database)
====================================  ================  =====================

Memory in use peaked at 33.2 GB of 47 at 03:45, during ECO 2's sign-off run, with a frozen-only sign-off run
outside make signoff beside it. From the tree on, trials trial-09, trial-09b and trial-10 (runs/trial-09.rst) ran
on cores 0 to 2, and a CI dry run at low priority from 02:47 to 03:13, so the times above are longer than on an idle
machine. The figures are not affected, since every stage runs at a fixed thread count. make signoff exited with
status 2 from its failed steps: the base's and ECO 2's sign-off runs, ECO 1's repair and ECO 1's views.

The picture is runs/layout-03-units.png (make units on the base's final database).

runs/signoff.csv holds layout-03's figures for ace and ace_eco2. Its ace_eco1 rows are still those of release 1.1's
ECO 1 run, since layout-03 ran no ECO 1 sign-off.
