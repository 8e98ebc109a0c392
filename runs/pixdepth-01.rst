Run pixdepth-01: the pixel path's backlog moved from the pixel FIFO to the group FIFO
=====================================================================================

Pixdepth-01 takes the pixel FIFO down to the 8 beats that the clock crossing needs and gives the group FIFO 8 more
words, 59 and the head. It is an RTL change of two parameters, with the bench, the unit bench, the model and the
documents following.

Cause
-----

With the stretch rows' double words the head's placed cells point past the specification's 48% with both ECOs
(runs/stretch-01.rst). pix_fifo held 16 beats of 67 bits in flops, and in unit synthesis it took 69,317 um2, about
4,300 um2 a beat with its read select, against about 1,100 um2 for a 17-bit group FIFO word that holds one group or
more. At the core's rate the pixel FIFO is popped at most a beat a cycle, so a beat that the group FIFO once refused
stays in it for the rest of the rows. Its depth beyond what the crossing needs therefore only held backlog, which
the group FIFO holds at a quarter of the cost or less.

Mend
----

- PIX_DEPTH is 8. A slot is busy from its write until the write side sees it read: one core period at most to the
  first sample, three clk_core edges through the synchronizer and the register behind it to the pop, one pixel
  period at most to the first sample on the write side and two clk_pix edges to the next write. At equal periods
  that is 6 cycles at any phase, 8 with both synchronizers an edge late, and at the sensor's rate 72.3 ns, or
  93.5 ns (7.5 beats) with both late. ACE plan, Clocks and modes gives the derivation.
- GROUP_DEPTH is 59. The 8 beats removed held one group each and the 8 words added hold at least one, and a group
  that reaches the group FIFO sooner can only join a word that it would otherwise have started, so no input needs
  more room than before.
- The inactive-record bound (ACE plan, Stepper and Inactive records) now counts 16 beats of waiting room as the 8
  pixel FIFO words and 8 group FIFO words, which gives the same 34 beats mid-row and K stays 32. The rate rule keeps
  at most 28 words waiting at the sensor's rate, so 32 group FIFO words are free at any time and the count is
  conservative by 24 beats or more. The inactive case passes and inactive_over still loses beats.
- The bench's overflow burst sends PIXEL_FIFO_WORDS + 1 beats within one core cycle, so its constant is 8.
- pix_fifo_tb takes PIX_HALF_PS (4347 runs clk_pix at the core's period) and +pix_offset_ps for the phase. It now
  reports the most words that the write side counts during the back-to-back rows, fails on a beat lost there, and
  waits for run_cut to drain the full group FIFO before it counts the overflow. At 59 words of partly lit groups the
  drain outlasted the row behind the overflow, and the count was taken with 36 lost words still waiting.
- The model's GROUP_FIFO_WORDS is 60. The rate rule's limits stay at 61 and 28 words, since they are the measured
  keep-up limits and the room behind them did not shrink.

Results
-------

pix_fifo_tb, write side's most words during 13 back-to-back rows with the core keeping up::

   sensor's rate, seeds 1 to 3:   write side held at most 4 of 8 words, 0 beats lost   PASS pix_fifo_tb
   core's period, 18 phases:      write side held at most 5 of 8 words (6 at offset 0), 0 beats lost   PASS pix_fifo_tb

The phases were offsets of 0, 1, 50, 300, 1000 to 8000 in steps of 1000, 4346, 4347, 4348, 8400, 8600 and 8693 ps.
With 16 beats and 51 words the same bench passes with at most 4 of 16 at the sensor's rate.

- make bench: 16 of 16, row_cycles 512, result_latency 10. Before the burst's constant followed, bands failed with
  "the FIFO overflow did not drop exactly the row's last beat", since 17 beats in one core cycle no longer fitted.
- make stretch-rows: 8 of 8, sts_row delay 15 cycles on every row and 512 cycles a row. make lone-latency: 14 of
  14. make label-release: 3 of 3.
- In the bench's runs inactive, inactive_peak, threshold_backlog, keep_up_0 and keep_up_51, frame_start_core_9,
  the pitch cases, pads_close, lit_fine_stripes_0 and drain_race end with errors 0x00, and inactive_over with 0x03.
- make cases-check with check_model passes with no case changed. The ECO model patches written again by
  scripts/eco_model_patch.sh are byte for byte those committed, make eco-cases-check passes for both ECOs, and make
  ci-eco runs both copies' benches, 16 of 16 each.
- make proof passes. make equiv-bad fails as it must, with unproven cells at every setting. make xcheck passes.
- make equiv EQUIV_REF=5851404 proves run_cut and the divider's forms, and group_fifo at 2 and 5 words, but fails at
  the default (26 cells unproven), because the default depth is now 59 against 51. The same proof with both sides at
  59 words, and at 51, passes (2,654 and 2,334 cells proven).

A probe bound into a scratch build of the case bench (not committed) recorded the group FIFO's most words with its
head and the most beats that the pixel FIFO's write side counted, case by case or over a whole bench run:

=============================================  ======================  ===========================
case or run                                    group FIFO, of 60       pixel FIFO write side, of 8
=============================================  ======================  ===========================
partly_lit_5_10_0, 5_10_400                    51, 50                  5
partly_lit_10_20 (28, 250), 4_12, 8_16         49, 48, 42              5
keep_up_0, keep_up_51                          50, 46                  5
lit_fine_stripes_0, frame_start_core_9         44, 36                  5
inactive_peak                                  26                      4
run core_rate, lane_hang, labels, workload     50, 44, 43, 20          5
run bands (the overflow burst)                 39                      8
=============================================  ======================  ===========================

The stretch rows hold what stretch-01 measured, so no case came near the 59 words and the head, and outside the
overflow burst the pixel FIFO never held more than the crossing's own beats. A scratch copy at 51 words with the
8-beat pixel FIFO passed partly_lit_5_10_0, 5_10_400, 10_20_28, 4_12_28, keep_up_0, lit_fine_stripes_0 and the
core_rate run with the same peaks and 512 cycles a row, so the cases alone need no added word. We kept 59 so that no
input loses room against 5851404. The 8 words cost 14,374 um2 placed.

The sign-off checks with coverage and mutants, once at the end (``signoff run signoff/ace.toml --only
lock,design,bench,coverage,mutants -j 2``, cores 0 to 2)::

   PASS  bench        16 of 16 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 240 s
   PASS  mutants      2 of 2 items passed, 928 s

Coverage is 99.35% of lines and 99.06% of branches, and mutants 86.7% and 85.0% in control logic. The survivors are
4, 8, 22, 23, 97, 103 and 108.

Area
----

Unit synthesis (Yosys with read_slang, synth -flatten, the slow-corner cells, abc at 8.695 ns with its default
script, clock gates as the kit's cell, no scan), before and after:

===========  ==========  ==========  =======  ========================
unit         before um2  after um2   delta    flops, clock gates
===========  ==========  ==========  =======  ========================
pix_fifo     69,317      34,881      -34,436  1,115 to 570, 16 to 8
group_fifo   64,126      72,939      +8,813   915 to 1,051, 52 to 60
both         133,443     107,820     -25,623
===========  ==========  ==========  =======  ========================

These figures come from a shorter script than the flow's and are lower than stretch-01's for group_fifo (67,605 um2
with the flow's ABC area script), so only the deltas compare.

make flow-check on cores 3 to 6 with 4 threads, the floorplan check::

   ok   utilization 45.2% (cells 1344260, ECO allowance 7991, macros 1147235 um2, core 5532294 um2), allowed 42% to 48%
   FLOORPLAN CHECK PASSED

For a baseline on the same cores and threads we ran make flow-check on a worktree of 5851404, the head before the
change::

   5851404:  ok   utilization 45.6% (cells 1368136, ECO allowance 8029, macros 1147235 um2, core 5532294 um2), allowed 42% to 48%
   this:     ok   utilization 45.2% (cells 1344260, ECO allowance 7991, macros 1147235 um2, core 5532294 um2), allowed 42% to 48%

Synthesis of ace went from 2,802,467 to 2,773,889 um2 (macros included). The placed cells by unit (make units on
both detail databases):

===========  ==========  ==========  =======
unit         5851404     this        delta
===========  ==========  ==========  =======
pix_fifo     93,033      48,078      -44,955
group_fifo   86,875      101,249     +14,374
run_label    389,495     396,421     +6,926
span_fill    174,382     180,088     +5,706
run_cut      180,834     176,782     -4,052
xsort        130,586     128,697     -1,889
others       312,931     312,945     +14
all cells    1,368,136   1,344,260   -23,876
===========  ==========  ==========  =======

The two changed units take 30,581 um2 less, about 5,600 um2 a beat against 1,800 um2 a group FIFO word. The units
whose RTL did not change move by +6,705 um2 together, as flattened synthesis and placement take other choices on the
same logic (stretch-01 saw the same), so the whole block gains 23,876 um2, 0.43 points. Figures of the flow's 8
threads are not comparable with these, since placement differs with the thread count.

Detailed placement ended at WNS 0.000 ns and TNS 0.000 ns (5851404: -0.026 ns, -0.204 ns), and hold at fast before
any repair at -0.665 ns (-0.670 ns).

Not met or not run
------------------

- Verilator resolves every synchronizer at its first edge, so the late edges that take the crossing to 8 busy cycles
  at the core's rate were not exercised. The bench shows 5 or 6, and the 8 rest on the derivation.
- The probe's peaks were not taken on 5851404 for comparison, beyond stretch-01's figures for the stretch rows.
- The inactive-record sweep of the plan was not repeated with 8 beats.
- The frame-start sweep of depth-02 (504 inputs) was not run again.
- Nothing after detailed placement was run on this RTL, and no make signoff.
- Survivor 8 (a stuck bit in a divider step's digit logic) and the new 22 (a pixel FIFO read pointer synchronizer's
  second flop out of reset) have no better test yet. Survivors 4, 23 (the SRAM wrapper pin, 22 before), 97, 103 and
  108 (109 before) are the head's, drawn at new numbers because the draw follows the RTL.
