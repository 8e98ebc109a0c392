Run label-rate-01: blob_match forms a record every 6 cycles, and closed blobs hand back their labels in time
============================================================================================================

Label-rate-01 is the RTL and testbench work that takes blob_match from one result record every 10 clk_core cycles to
one every 6 with res_ready high. A closed blob's label is freed when blob_match reads its feature record, and the
next read waits for the record in work, so the record rate sets how fast a row end's closed blobs come back. No
layout is signed off here.

Cause
-----

The record formed with the slowest division. The cy divider has 20 quotient bits at two a cycle (10 cycles), and
the ratio starts after the two-cycle aperture read and takes 8. The three cases of ``make label-release`` need one
close every 6 to 7 cycles. A probe with the ratio ending one cycle later (7 cycles a record) still failed
label_release_pitch_4 and label_release_core, so 6 is the rate needed, with under one cycle to spare.

Mend
----

``div_radix4`` becomes ``div_radix16``: two chained radix-4 steps a cycle, 4 quotient bits. The centroid dividers
load the feature word in its own cycle and step from the next (cy 5 steps, cx 4), because two steps straight behind
blob_acc's read multiplexer are too deep: blob_match alone, synthesized against the slow corner with ideal clocks
and the feature word arriving at 1.2 ns, reached 7.94 ns against 8.24 ns required (+0.30 ns before wires and the scan
flop's setup). The ratio steps in its start cycle, on the aperture read register (4 steps). The record forms 6
cycles after the feature word, so every lone result also leaves 4 cycles sooner.

The reference model's reads of closed blobs are 6 cycles apart (CLOSE_CYCLES). ECO 2's RTL patch was written again
as a diff of the patched copy, since its result record hunk moved one line; all four patches apply with no offset
or fuzz.

Tests
-----

==========================================  ================================  ==================================
run                                         before (99051f4)                  after (a4b5183)
==========================================  ================================  ==================================
make label-release                          3 of 3 fail, sts_err 0x40         3 of 3 pass
sign-off bench (16 items)                   16 pass, result_latency 41        16 pass, result_latency 37
blob_match unit bench                       100 closes in 1,000 cycles        166 closes, at most 6 cycles apart
div_radix16 unit bench                      (new)                             passes; fails on two broken copies
coverage (lines, branches)                  99.3%, 98.9%                      99.3%, 99.0%
mutants (all, control)                      26 of 30, 19 of 20                26 of 30, 19 of 20
make cases-check, eco-cases-check, ci-eco   pass                              pass
==========================================  ================================  ==================================

The blob_match unit bench now expects 6 cycles a close and fails on the old RTL (81 errors). Sign-off's figures from
``signoff run signoff/ace.toml --only lock,design,bench,mutants`` on a4b5183's RTL::

   PASS  bench        16 of 16 items passed
   PASS  mutants      86.667 % (at least 85), 26 of 30 caught; control 95 % (at least 70), 19 of 20 caught
   figures: bench_row_cycles=512 bench_result_latency=37 bench_min_result_latency=18 rtl_simulation_s=19.1

Lone results per case, in core cycles from the sts_row update of the closing row (before, after):

- latency run: latency, early_close, wide_run_teeth, wide_run_half 23, 19; comb_close and first3_right 22, 18
- workload run: workload 22, 18; backlog_early 23, 19; backlog_close 38, 34; bars_row_end 28 and 31 to 32, 23 to 24
  and 27 to 28; band_backlog 41, 37

The draw of mutants is the same 50 as before. The survivors are 0 (now ``div_radix16``'s ``running`` flag left out
of reset, which the divider's unit bench catches and the top-level bench cannot, since no feature word arrives
within the few cycles after a reset in which the flag still matters), 19, 21 and 22 (SRAM wrappers and sync_2ff)
and 103 (run_label), with no better test yet.

Area and timing
---------------

blob_match alone, synthesized as flow/synth.tcl does (ABC area script, slow corner, macros excluded): standard
cells from 33,863 to 47,026 um2 (+13,163, about 0.24 points of utilization), flops from 246 to 243; each divider
from 7,156 (16 bits) and 7,669 (20 bits) to 11,363 to 11,891 um2. Timed alone with ideal clocks at 8.695 ns, 0.26 ns
uncertainty and 5% derate, with 3.5 ns port budgets and the feature word at 1.2 ns: the worst register path is
6.37 ns (the divider's two steps, +1.87 ns), and the quotient to the record's output 5.51 ns. Nothing was placed in
this run.

Model
-----

With reads 6 cycles apart the model's pitch cases at the core's rate reach 31 to 71 words (pitch_10 the most), so
the core's limit in ACE interface, Pixel path is 71 words (66 before). A scratch copy of the testbench that read the
group FIFO's count inside the design, not kept, saw the RTL hold 27 to 61 words in the same cases, keeping up in
every pass. The sensor's limit stays 55. Reads come up to 8 cycles behind a stream of NEW commands (12 before), and
the 2-pixel pitch case's row count comes 220 cycles late. One committed case changed: pitch_12's meta.hex marks row
5 as ending inside a backlog, which the model now counts there.

Open
----

- Under one cycle of margin per close: label_release_pitch_4 and label_release_core fail at 7 cycles a record.
- The core's limit of 71 words lies 6 words above the 65 that the group FIFO holds, and rests on the model counting
  more than the RTL (4 to 23 words more in the pitch cases, against 1 to 11 before).
- pitch_12's row 5 now counts as a row whose last group waits, so the bench no longer holds that row's count to 4 to
  8 cycles, although the RTL has no backlog there.
- The dense row ends still miss the 24-cycle lone-result bound (37 cycles), since their records wait for the
  feature port, which takes two cycles for each ADD to a record that is not held.
- Area and timing come from unit synthesis with ideal wires.
