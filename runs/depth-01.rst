Run depth-01: the pixel path's depth figures on the merged head
===============================================================

Depth-01 measures the words waiting in the RTL and in the model again on the head (917bd64), which holds three
changes that were each measured alone: blob_match's reads of closed blobs 4 cycles apart, run_cut's pair take and
the labeler's row-above limit. The RTL and the model are unchanged by the run, and so are the core's limit of 74
words and the sensor's limit of 55. No layout was run.

What was run
------------

- A scratch copy of the testbench, not kept, with a probe that samples at every clk_core edge the group FIFO's
  stored words and head (``count`` and ``head_valid``) and the pixel FIFO's words from its two binary pointers, and
  counts at every clk_pix edge a beat that finds the pixel FIFO full. Each case ran through ``test_case_phases`` at
  six phases of clk_pix a sixth of the core period apart, for seeds 1 and 2 (12 passes a case and rate).
- Sensor's rate: the committed pitch cases, pads_close and inactive_peak. Core's rate: copies of the pitch cases and
  pads_close written by model/gen_cases.py with the core's rate in their flags, so that meta.hex marks the rows that
  end inside a backlog at the core's rate and the testbench bounds the sts_row delay of the others to 4 to 8 cycles.
- The model's peaks from the same script: ``pixel_backlog`` at the core's rate, and the sensor's backlog that
  gen_cases.py prints for each case.
- The frame-start pads of ACE plan, Label overflow at a 9-pixel pitch from pixel 0 with pads of 4, 5 and 8 pixels at
  the core's rate, built both as the frame_start_core cases are (a band for each set of 128 pads) and as
  ``frame_start_pads`` builds them (one band). Both builds gave the same figures.
- ``make cases-check``, ``make eco-src`` and ``make eco-cases-check`` for both ECOs, and ``signoff run
  signoff/ace.toml --only lock,design,bench``.

Peaks
-----

Words waiting at their peak, model against RTL. The RTL's figures were the same in every pass except pitch_6's group
FIFO at the sensor's rate (37 or 38) and pitch_12's two FIFOs at the sensor's rate (4 or 5).

=============  ===========  ===========  ==========  =============  =============  ============
case           core, model  core, group  core, both  sensor, model  sensor, group  sensor, both
=============  ===========  ===========  ==========  =============  =============  ============
pitch_2        30           29           33          27             25             28
pitch_3        40           38           42          35             32             35
pitch_4        50           46           50          40             37             40
pitch_5        58           54           58          42             39             42
pitch_6        64           60           64          41             38             40
pitch_8        72           65 (full)    69          31             26             29
pitch_10       74           65 (full)    72          11             5              8
pitch_12       69           59           63          1              2              5
pitch_16       21           15           19          1              1              4
pads_close     59           56           60          31             27             30
inactive_peak  not run      not run      not run     55             51             54
=============  ===========  ===========  ==========  =============  =============  ============

No beat was lost in any of these passes, and every pass ended with exact results and sts_err 0x00. At the core's rate
every nine-row pitch case took 9 x 512 cycles from its first beat to its last sts_row update plus 7 cycles (8 at 8
pixels, 11 at 10, where the last row ends inside a backlog), with 314 to 652 cycles between single updates.

Against the figures measured with the 4-cycle reads alone, only pitch_16 at the core's rate moved: the model from 39
to 21 words and the RTL from 27 to 15 (31 to 19 with the pixel FIFO).

Limits
------

- Core's rate: the model counts 1 to 10 words more than the RTL's group FIFO in every pitch case (1 to 12 before) and
  3 more in pads_close. At 8 and 10 pixels, where the group FIFO filled, it counts 3 and 2 more than the RTL held in
  both FIFOs. The most that the model reaches is 74 words (pitch_10), so CORE_WORDS stays 74.
- Sensor's rate: the model counts up to 6 words more than the group FIFO (pitch_10) and falls short of it by 1 word at
  most (pitch_12). SENSOR_WORDS stays 55, 10 words below the group FIFO's 65, and the RTL held 51 words where
  inactive_peak reaches 55 in the model.

No limit constant changed, so the cases were not regenerated. ``make cases-check``: model checks passed: 13, and the
written cases match the committed ones. Both ECO model patches apply with no offset or fuzz, and ``make
eco-cases-check`` passes for eco1 and eco2.

Frame-start pads at a 9-pixel pitch
-----------------------------------

=====  =============  ===============  ===============  ==============================
pads   model (core)   RTL group FIFO   RTL both FIFOs   beats lost in each of 12 passes
=====  =============  ===============  ===============  ==============================
4 px   73             65 (full)        80               2
5 px   73             65 (full)        79               1
8 px   73             65 (full)        81               4
=====  =============  ===============  ===============  ==============================

The input still overflows on the head. The beats are lost in the frame's second row (the seventh row start, beats
160 to 165 of that row with 8-pixel pads), and each pass ends with sts_err 0x03 (FIFO overflow, row length
differing). While that row was the core's, blob_match made 114 reads of closed blobs' records and waited 63 cycles
for the port, which the model counts only behind a NEW.

Bench
-----

``signoff run signoff/ace.toml --only lock,design,bench`` on the head with this run's documents::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   OPEN  bench        15 of 16 items passed, 41 s
           fail run/test=latency: BENCH FAIL at 912536.501 ns (core cycle 104937): lone result of last row 12 left
           26 core cycles after the update of sts_row for its closing row (24 allowed)
   figures: bench_power_from_ns=9300 bench_power_to_ns=2.9131e+05 bench_row_cycles=512 bench_result_latency=37

The latency run's miss is the one listed in signoff/pending (lone_row_end and lone_row_end_core). The bench's
pitch cases run at the sensor's rate only, at three phases.

Not run, and weaknesses
-----------------------

- Coverage, mutants, gate-level simulation and any layout were not run. Unit benches were not run.
- Sending the committed pitch cases at the core's rate with ``+core_rate`` fails pitch_6, pitch_10, pitch_12 and
  pitch_16 on the sts_row delay (11 to 95 cycles against 8), because their meta.hex marks the rows that end inside a
  backlog at the sensor's rate. The core-rate copies, marked at the core's rate, pass, and the peaks are the same
  either way. No run of the bench sends the pitch cases at the core's rate, so the core-rate figures above come
  from scratch runs alone.
- The pixel FIFO's words are sampled from pointers of two clock domains at the clk_core edge, so "both FIFOs" can be
  off by a word.
- At the core's rate the six phases gave the same figures to the word, so they add no spread there.
- The model's core limit lies 9 words above the group FIFO's 65 and rests on the model counting more than the RTL,
  and the frame-start pads at 73 words in the model overflow the RTL.
