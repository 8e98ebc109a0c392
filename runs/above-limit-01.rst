Run above-limit-01: run_cut waits for the labeler's walk of the row above
=========================================================================

Above-limit-01 is the RTL and testbench work that bounds the labeler's work left at a row update. sts_row moves when
run_cut takes a row's last group, and run_cut's room test counted the records in flight, not the passes and joins
that a record still needs, so at a dense row end that work waited behind the update and the row end that closes a
lone blob waited for it.

Cause
-----

The lone_comb_end and lone_join_end cases (sensor's rate, and their _core copies at the core's) hold two shapes. A
comb of k teeth ending at pixel 4,078 under a bar, closed by a row whose only run lies at pixels 4,080 to 4,085, leaves
its walk over the teeth for the row end. A dot closed by a row whose last run joins n one-pixel runs of the row above
leaves the joins. On the head (9dfb07e), in core cycles after the update:

============  ===================  ============================================
rate          comb, k = 16/32/64   dot, n = 8/16/32/64/128/192
============  ===================  ============================================
sensor's      21 to 22 / 26 / 35   26 / 31 / 41 / 61 to 62 / 103 / 143 to 144
core's        25 / 33 / 49         26 / 32 / 44 / 68 / 116 / 164
============  ===================  ============================================

Mend
----

run_label gives a registered limit (above_limit): the last pixel of the third row-above run not yet passed or joined,
plus 16, or of the eighth while the labeler holds a finished record or run_cut's queue holds records. run_cut does
not take a group with a lit pixel that starts past it, outside a frame's first row. The limit is off at a row end,
and it is lifted for one cycle after 16 cycles in which the labeler waits for an open record that only a further
take can bring. The compare is between two registers. The model holds the same condition (ABOVE_LEFT_IDLE and
ABOVE_LEFT_BUSY).

Results
-------

============  ===================  ============================================
rate          comb, k = 16/32/64   dot, n = 8/16/32/64/128/192
============  ===================  ============================================
sensor's      18 / 18 / 18         26 / 29 / 30 / 30 / 30 / 30
core's        18 / 18 / 18         26 / 29 / 34 / 34 / 30 / 30
============  ===================  ============================================

The combs meet the requirements' 24 cycles, and lone_comb_end and lone_comb_end_core run in the latency run. The dots
miss it for every n with a figure that no longer grows with n: the run's last four groups go as two lit pairs, and
their up to 16 joins are made from the run's last record, one a cycle, after the update. Since coverage and mutants
need every run of the sign-off bench to pass, lone_join_end and lone_join_end_core run in make lone-latency, and the
miss stands in signoff/pending (lone_latency and the result latency goal). The other latency cases read as before
(early_close 19, first3_right 18, comb_close 18, wide_run_teeth and wide_run_half 18 and 19, backlog_close 34,
bars_row_end 24, 27 and 28, band_backlog 37).

The limit held run_cut for some cycles in the pitch cases (summed over three passes, sensor's and core's rate):
pitch_4 15 and 18, pitch_5 15 and 36, pitch_8 2 and 15, pitch_10 201 and 111, pitch_12 79 and 654, pitch_16 0 and
48, none in pitch_2, pitch_3, lit_fine_pitch and pads_close. No beat was lost, and the group FIFO's peaks stayed
the same except pitch_12 (49 words against 48 at the core's rate) and pitch_16 (16 against 8). In unit synthesis
(Yosys, slow corner, memories as black boxes, no scan) run_label and run_cut grow by 5,608 um2 and 17 flops.

Not met or not run
------------------

- The dot's 26 to 34 cycles against 24 (above).
- The one-cycle lift is probably never reached by the top-level bench.
- With records in flight up to 7 row-above runs can be left at the update; a row like the dot's with records in
  flight was not measured.
- While the labeler still finishes one row, its leftover row-above runs are compared with run_cut's position in the
  next row, which can hold takes there without need.
- No layout or timing of this RTL was run.
