Run row-update-01: sts_row moves once a row's work is done
==========================================================

Row-update-01 is the RTL, model and testbench work that moves the sts_row update from run_cut's take of a row's
last group to the end of the row's work, and removes run_cut's row end hold and row-above limit, which existed
only to keep that work small at the take.

Cause
-----

The lone result's 24 cycles are counted from the sts_row update. With the update at the last take, the labeler
could still have any number of steps left: passes, joins and merges of the last groups' runs, one a cycle, each
merge also taking two port cycles. The hold counted the run queue, blob_acc's commands and, only behind lit last
groups, the labeler's walk, so it missed runs beside row-above runs that they do not touch, runs in both of the
last two groups, and merges before unlit last groups. Three attempts to count that work in run_cut had missed. The
limit, for its part, held run_cut about 105 cycles a row in rows of 140 to 162 runs that each join a row-above run,
so the pixel FIFO overflowed at the core's rate where the model kept up.

Mend
----

- run_label counts the commands ahead of the row end when it applies it (the command register and blob_acc's
  cmd_count), takes one off at each cmd_done (blob_acc's queue pop, which is in order), and gives a registered
  row_done when the count is zero. regs moves sts_row on it. The next row end waits while a count runs, and either
  reset clears it.
- run_cut loses the hold (the early cut, the extra open records, no pair at beats 510 and 511) and the limit's term
  of its room test. run_label loses above_limit, walk_left, the lift counter and the frame-row flag.
- The reference model drops both from pixel_backlog. A row is held, and its update can trail, when its last take
  finds a record in flight, the labeler or the port at work, reads of an earlier row end not yet done, or a lit
  group among its last two. The bench's sts_row window on rows that are not held moves from 4 to 8 cycles after the
  last beat to 14 to 18, as phase 1 of the workload measured it.

Results
-------

Lone results in core cycles after the row update, before (ca5f25f) and after, at the sensor's and the core's rate,
with a range where the two differ. The cases of make lone-latency are committed. The shapes A, B and C of the
labeler's worst row ends ran as scratch cases in a copy of the bench and are not committed.

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - bench FIGURE result_latency
     - 20
     - 10
   * - lone_join_end, n = 8 to 192
     - 23
     - 10
   * - lone_group_end
     - 26
     - 6
   * - lone_pair_end
     - 31
     - 6
   * - lone_merge_end (224 merges)
     - 171
     - 6
   * - A: a bar, then 2, 3 or 4 one-pixel runs in the last group beside runs of the row above
     - 24, 25, 26
     - 6
   * - B: one-pixel runs at a 2-pixel pitch over 2, 3 or 4 runs of the row above in the last two groups
     - 29, 30, 31
     - 6
   * - C: k runs each over m blobs, ending at pixel 4,070, km = 16, 24, 40, 56, 64
     - 25, 26, 42, 46 to 48, 44
     - 6 to 7
   * - C: km = 80, 96, 224
     - 59, 75, 171
     - 6 to 7

After the merge of the sweeps over the same shapes, make lone-latency passes all 14 cases: lone_group_sweep and
lone_pair_sweep leave at 6 cycles (24 to 26 and 29 to 31 before), and lone_merge_sweep at 6 to 7 for 16 to 224
merges (26 to 171 before), at both rates.

Rows of 112 one-pixel openings at a 2-pixel pitch from x0, lit up to the stretch's last group and behind it in
12-pixel runs at a 24-pixel pitch from pixel 2 of a group (140 to 162 runs a row), six rows and a dark one, at the
core's rate and three clk_pix phases (scratch cases):

.. list-table::
   :header-rows: 1

   * - x0
     - Before: core cycles of rows 1 to 5
     - After
   * - 0
     - 533, 531, 569, 571, 543, sts_err 0x03, results wrong
     - 512 each, sts_err 0x00, exact results
   * - 51
     - 531, 527, 527, 523, 528, sts_err 0x03, results wrong
     - 512 each, sts_err 0x00, exact results
   * - 300
     - 534, 524, 524, 524, 521, sts_err 0x03, results wrong
     - 512 each, sts_err 0x00, exact results
   * - 500
     - 535, 513, 514, 513, 512, no overflow
     - 512 each, sts_err 0x00, exact results

Without the hold and the limit the RTL holds as many group FIFO words as before or fewer. A scratch probe in a copy
of the bench read the group FIFO's words (its count and head) at every clk_core edge over the pitch cases and
pads_close at the core's rate, three clk_pix phases each, before and after the change. The model's figures are
core_backlog's, which the change leaves as they were except pitch_2 (31 before).

.. list-table::
   :header-rows: 1

   * - Case
     - Model
     - RTL before
     - RTL after
   * - pitch_2
     - 30
     - 30
     - 27
   * - pitch_3
     - 40
     - 38
     - 37
   * - pitch_4
     - 50
     - 45
     - 45
   * - pitch_5
     - 58
     - 51
     - 51
   * - pitch_6
     - 64
     - 57
     - 57
   * - pitch_8
     - 72
     - 60
     - 60
   * - pitch_10
     - 74
     - 58
     - 57
   * - pitch_12
     - 69
     - 49
     - 48
   * - pitch_16
     - 21
     - 4
     - 4
   * - pads_close
     - 59
     - 56
     - 56

The model still counts 3 to 21 words more than the group FIFO in the pitch cases, so CORE_WORDS 74 stands, and
every pitch case kept up at the core's rate with exact results. The frame-start sweep of depth-02 was not run again.

The sign-off bench passed 16 of 16 (row_cycles 512, result_latency 10). Quiet rows update 14 to 18 cycles after
their last beat, and held rows up to 270 cycles after it (pitch_2 at the core's rate, 217 before). run_cut is
cycle-equivalent, by Yosys equiv_simple and equiv_induct at its five settings, to its form before the hold
(56cea13^) with the limit's term taken out, so the row end and the room test are those of release 1.1 and pairs-01.

In unit synthesis (Yosys with read_slang, the slow-corner cells, ABC at 8.695 ns, memories and clock gates as black
boxes, no scan) run_cut falls from 148,108 to 145,539 um2 (2 flops fewer), run_label from 319,331 to 317,171 um2 (15
fewer) and blob_acc from 92,869 to 91,964 um2 (no logic change, ABC's remapping), 5,633 um2 in all.

With the bench's core_rate run and the rows behind a dense stretch merged in, the keep_up cases (the shape of the
table above at x0 = 0, 51, 250 and 500) run at 512 cycles a row with the pace check's sts_row delays even (17 to 19
cycles), no overflow and exact results, in a copy of the bench that runs them one at a time. partly_lit_4_12_28 still
overflows (547, 545 and 530 cycles for rows 2 to 4), since its rows lose the fill's wait in partly lit groups two in a
row, which this change does not touch. The core_rate run therefore stays open in signoff/pending, and

::

   OPEN  bench        15 of 16 items passed, 420 s
   ERROR coverage     1 of 2 items passed, 413 s
   ERROR mutants      0 of 1 items passed, 483 s
   figures: bench_power_from_ns=9300 bench_power_to_ns=2.9138e+05 bench_row_cycles=512 bench_result_latency=10

coverage and mutants cannot pass while a run of the bench fails. The same checks on the row update before that merge
(db361ad, in a worktree outside the project folder, so the lock check had nothing to compare) passed:

::

   PASS  bench        16 of 16 items passed, 342 s
   PASS  coverage     3 of 3 items passed, 392 s
   PASS  mutants      2 of 2 items passed, 1808 s

with 99.34% of lines and 99.05% of branches, and mutants 27 of 30 and 17 of 20 in control logic. The survivors are 4,
21 and 109 (registers left out of reset), 22 (an SRAM wrapper pin), 102 (run_label's entry_resolved, as in mutants-02)
and 97, blob_acc's hold of issues behind a waiting feature read, the same logic as function-02's survivor 96, which
still has no better test. No line of the new count in run_label is left uncovered.

Not met or not run
------------------

- The bound holds by construction only while a close is sent at its row end and its read takes the port at once.
  A victim write or a read already under way can delay it a cycle or two. No input was built to find the worst.
- The update now trails a row's last beat by the work left of the row, so the bench bounds it only on rows that the
  model does not hold. The marks of held rows change in 23 cases.
- The next row end waits for the count of the one before. We expect that wait never to come, and no run counted it.
- No layout or timing of this RTL was run. The removed logic was on run_cut's take decision, so that path is
  shorter or unchanged; the new count sits behind the labeler's row end strobe, which already drives the row swap.
