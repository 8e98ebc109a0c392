Run stretch-01: rows behind a dense stretch that are partly lit two groups in a row
=====================================================================================

Stretch-01 is the RTL, model and testbench work that lets rows lit over a dense stretch of openings keep up at the
core's rate when the groups behind the stretch are partly lit two in a row. The eight cases of make stretch-rows (128
one-pixel openings at a 2-pixel pitch, then 127 runs of 4, 5, 8 or 10 pixels at a 12, 10, 16 or 20-pixel pitch) all
overflowed the pixel FIFO on the head (8500a99).

Cause
-----

On the head, at the core's rate::

   BENCH FAIL at 16257.173 ns (core cycle 1870): error 0x01 in the throughput phase (FIFO overflow, sorter overflow or
   late crossing)
   BENCH FAIL at 56400.184 ns (core cycle 6486): sts_row moved 83 core cycles after row 2's last beat and 50 after row
   1's, so the core took more than 512 cycles for a row that repeats the row before

We budgeted one row of each case from the reference model and from a probe bound into run_cut in a copy of the bench
(scratch code, not committed), which sorted every cycle into waits for the fill, waits for room in the run queue, and
takes. To see the budget without lost beats, a second copy had a group FIFO of 200 words.

- run_cut waits 79 to 92 cycles for the fill over the stretch, since the stepper lanes give about two crossings a
  cycle against eight in each group.
- Where the runs behind the stretch lie closer than two groups apart (4_12 and 5_10), each is an ADD of two port
  cycles to a record that blob_acc does not hold, 254 port cycles over 190 or 159 groups, and run_cut waits another
  42 or 75 cycles for room.
- Every partly lit group that arrives during those waits takes a group FIFO word. The rows needed 66 (10_20) to 117
  (5_10) words against the FIFO's 65, and the pixel FIFO, popped at most one beat a cycle, never gives back what it
  takes.
- The unlit tail goes two groups a cycle, so 5_10 needed 516 to 519 cycles a row (92 + 75 + 192 single takes + 160
  pairs in row 3 of 5_10_0). The other cases kept 512 cycles a row once the FIFO could not fill, and failed on words
  alone. The model, whose fill is slower than the RTL's by design, counted 524 to 546 cycles for 4_12 and 5_10.

Candidates were tried in the model first. Double words alone left 4_12 and 5_10 at 524 to 547 cycles a row. run_cut
taking both groups of a double in one cycle changed no peak and no row, because the peak builds while run_cut takes
nothing and, in 4_12 and 5_10, the port binds behind the stretch. Double words with four unlit groups a cycle kept
every row at 512 cycles.

Mend
----

- The group FIFO takes double words: a partly lit group without flags
  that makes no pair word with a tail of one group makes a double word with it, in words of 17 bits. A double in the
  tail splits where the group after it would make a pair word with its second group.
- The depth is 51 words and the head. With a group FIFO that could not fill, the stretch rows held at most 51 words
  with its head (5_10_0), 50, 49 and 48 in 5_10_400, 10_20 and 4_12. At 50 words the sts_row delay of 5_10_0 grew by
  2 cycles a row.
- run_cut takes four groups of an unlit run word in one cycle when the map FIFO holds four words, as one unlit group,
  from registers alone, so the room test waits for no map flag. span_fill draws four groups in a cycle when none of
  them holds a crossing, seen from the retire queue's first entry and the same frontiers, sorter head and retire port
  as a pair, each against g + 4. An unlit row then takes 130 cycles in run_cut_tb, against 257.
- The model's fill and run_cut do the same, with the core's limit at 61 words (10_20_28 and keep_up_0 in the model).
  The generator now holds the partly lit rows to 512 cycles within that limit with the fill, which fails on a model
  without the four take. check_model's stepped reference takes four, and the slow_row fault patch applies to this
  run_cut again and turns the four take off as well. ACE interface, Pixel path and the plan state the rule, without
  the sentence that put these rows outside it.

Results
-------

sts_row delay after the last beat of rows 0 to 6, in core cycles at the core's rate, first clk_pix phase, and the
group FIFO's peak words with its head:

=====================  ==============================================  =================================
case                   before (8500a99)                                after
=====================  ==============================================  =================================
partly_lit_4_12_28     15 50 83 101 119 137 25, 65 of 65, overflow     15 each row, 48 of 52
partly_lit_4_12_250    31 57 82 96 106 116 25, 65 of 65, overflow      15 each row, 48 of 52
partly_lit_8_16_28     15 33 51 69 87 105 25, 65 of 65, overflow       15 each row, 42 of 52
partly_lit_8_16_500    31 42 42 42 42 42 25, 65 of 65, overflow        15 each row, 42 of 52
partly_lit_5_10_0      15 59 84 106 128 150 25, 65 of 65, overflow     15 each row, 51 of 52
partly_lit_5_10_400    32 64 78 83 86 88 25, 65 of 65, overflow        15 each row, 50 of 52
partly_lit_10_20_28    15 17 19 21 23 25 25, 65 of 65, overflow        15 each row, 49 of 52
partly_lit_10_20_250   15 16 17 18 19 20 20, 65 of 65, overflow        15 each row, 49 of 52
=====================  ==============================================  =================================

Rows 1 to 5 took 512 cycles each after the mend (513 to 556 before), with sts_err 0x00 and exact results at the
bench's three clk_pix phases. keep_up_0 holds 50 words, keep_up_51 to 500 46, lit_fine_stripes_0 44 and the pitch
cases at most 21 at the core's rate.

- make stretch-rows: 8 of 8 pass, so the stretch_rows row left signoff/pending.
- make bench (lock, design, bench): 16 of 16, row_cycles 512, result_latency 10.
- make lone-latency: 14 of 14 (6 to 10 cycles). make label-release: 3 of 3.
- make cases-check and check_model pass (no committed case changed), make proof passes (the group FIFO at two words
  with the take of four), and fails on a scratch copy whose take of four ends a run word one group late.
- group_fifo_tb (830 takes of four), run_cut_tb (2,395 takes of four, the unlit rows at 130 cycles) and span_fill_tb
  (160 pops of four, every map word checked) pass. None of the unit benches has a make target.
- The slow_row fault makes the workload fail with 513 cycles a row.

The sign-off checks with coverage and mutants, once on the mended RTL (``signoff run signoff/ace.toml --only
lock,design,bench,coverage,mutants``, cores 0 to 2, two jobs)::

   PASS  bench        16 of 16 items passed, 298 s
   PASS  coverage     3 of 3 items passed, 313 s
   PASS  mutants      2 of 2 items passed, 1305 s
   figures: bench_power_from_ns=9300 bench_power_to_ns=2.9138e+05 bench_row_cycles=512 bench_result_latency=10

Coverage is 99.34% of lines and 99.06% of branches, and mutants 27 of 30 and 17 of 20 in control logic, as on the
head. The survivors are 4, 21, 22, 97, 103 and 109. 103 sticks ``~entry_load[i]`` at 1 in run_label's
entry_resolved, the head's 102 drawn one place later because the draw follows the RTL, so no survivor is new. The
bench's simulation took 32.2 s.

At the sensor's rate inactive_peak holds 26 words in the group FIFO, and at the core's rate frame_start_core_9 holds
36 and pads_close 15.

Area and timing
---------------

Unit synthesis as pairs-01 measured it (Yosys with read_slang, the slow-corner cells, ABC at 8.695 ns with the area
script, clock gates as black boxes, no scan), against main (8500a99):

===========  =========  =========  ======  =====================
unit         main um2   this um2   delta   flops, clock gates
===========  =========  =========  ======  =====================
group_fifo   60,606     67,605     +6,999  808 to 915, 65 to 52
run_cut      155,976    154,924    -1,052  1,435, 12
span_fill    171,324    172,826    +1,502  1,492, 16
===========  =========  =========  ======  =====================

The mend costs about 7,450 um2, nearly twice the 4,000 um2 that was set for it, and well above the 2,800 um2 of
utilization margin that layout-01 left. Most of it is the group FIFO's 51 words of 17 bits, which the 5_10 rows need.
run_cut's drop is ABC's mapping, not a change of logic, and the numbers move by that much for small changes of form:
span_fill's four-word write enable written as two terms mapped to 178,460 um2.

OpenSTA on each unit at slow with ideal clocks and the ports at 0 ns:

- group_fifo: worst +0.76 ns (main +2.24), rd_index's flop driving 267 loads unbuffered into the head's read
  multiplexer. head_pop, head_pop_two and head_pop_four to the registers +6.68 ns (main +6.92), the head outputs
  +7.41 ns (main +7.58).
- run_cut: worst +0.51 ns (main -0.62 ns on the same method, both unbuffered fanouts in the cut stages). The take
  decision from the group FIFO head to group_pop is 3.09 ns (main 3.20).
- span_fill: worst +3.46 ns (main +2.67), map_ready to the registers +6.61 ns.

Summed over the units, the path from the group FIFO's head register through run_cut's take to the group FIFO's next
state is about 6.2 ns (main 5.9 ns), about 2.3 ns under the period.

The flow through detailed placement (make flow-check, on cores 0 to 2 with the flow's 8 threads) was run on this RTL
and, for a baseline on the same machine, on a clone of the head (8500a99). The floorplan check::

   head:  ok   utilization 45.5% (cells 1364164, ECO allowance 8109, macros 1147235 um2, core 5532294 um2), allowed 42% to 48%
   this:  ok   utilization 46.2% (cells 1400067, ECO allowance 8025, macros 1147235 um2, core 5532294 um2), allowed 42% to 48%

The head's figures are those of function-03's make ci, so the flow repeats itself. Of the 35,903 um2 more standard
cells, the placed cells by unit (scripts/units.tcl on both databases) give group_fifo +10,458 um2, span_fill +3,981
and run_cut +470, 14,909 um2 in the three changed units, and run_label +14,501, blob_match +4,162 and xsort +3,357 in
units whose RTL did not change. Synthesis already differed by 35,887 um2 for the whole block, so the flattened
synthesis and the placement that follows take other choices on the same logic, and we count the mend at about
15,000 um2 placed. Area-06 gained 2.58 points from detailed placement to its final database, so this base would land
near 48.8% with both ECOs, over the specification's 48%.

Detailed placement ended at WNS -0.255 ns, TNS -6.298 ns (head -0.068 ns, -0.441 ns), all on the dividers' step
paths (u_div_cx shift to remainder), which this change does not touch. The group FIFO's head from the pixel FIFO read
had +0.829 ns in the stage's own report, and the take decision and the four take's paths in span_fill and run_cut
more than 2.7 ns.

make equiv EQUIV_REF=main fails on both units, by design: group_fifo's words changed, and run_cut and group_fifo have
new ports. In a scratch proof run_cut with FOUR_TAKE at 0 and the new ports removed is cycle-equivalent to main's at
its default, QUEUE_DEPTH=4 and PAIR_TAKE=0 (3,338 cells proven at the default).

Not met or not run
------------------

- The area is over its budget, about 7,450 um2 in unit synthesis and about 15,000 um2 placed, and the placed
  utilization of 46.2% points at about 48.8% for the final base with both ECOs, over 48%. Nothing after detailed
  placement was run on this RTL.
- The frame-start sweep of depth-02 (504 inputs) was not run again with double words. The four frame-start cases of
  the sign-off bench pass.
- threshold_backlog, with double words, no longer fills the group FIFO at the sensor's rate, so no case holds a row
  start in the pixel FIFO behind a full group FIFO.
- Rows whose runs behind the stretch need the port for more than the wait leaves of the row (225 runs of 8 pixels at
  a 16-pixel pitch) still exceed the core's limit in the model. No case of the bench holds such rows.
- tb/unit/pix_fifo_tb.sv still names run_cut's row_done port, which row-update-01 removed, and was not built.
- The ECO model patches were written again (scripts/eco_model_patch.sh). make eco-cases-check passes for both ECOs
  and make ci-eco runs both copies' benches, 16 of 16 each. make xcheck passes, and the bench passed 16 of 16 again
  after the last comment changes. No gate-level simulation was run.
