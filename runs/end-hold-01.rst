Run end-hold-01: a row's last take waits until little work is left
==================================================================

Lone results after dense closing rows left up to 37 core cycles after their row update (band_backlog), against the
requirements' 24. sts_row moves when run_cut takes the row's last group, and at that point the run queue could still
hold up to 8 records and blob_acc's queue 4 commands, each ADD to a record that is not held taking two cycles of the
single-port feature memories, with the labeler one step a run behind them. A lone close waited for all of it. The
dots of lone_join_end left 26 to 34 cycles after the update, because the run's last four groups went as two lit pairs
whose joins came after it.

Mend
----

run_cut takes beat 511 only while the work ahead of it is at most 4: the run queue's records, blob_acc's commands
(a new 3-bit cmd_count status) and, where the taken group, the open run or the head has a lit pixel outside a frame's
first row, run_label's new registered walk_left (row-above runs not yet passed or joined and the labeler's unfinished
records, up to 7). Four is the smallest limit that can never hold the take for ever, since up to four row-above runs
end in the last group and cannot be walked before it is taken. While the take waits and the cut stages are empty,
the group in the take register is cut with the head's first pixel, so that its records reach the labeler. No pair
takes beat 510, so the last take is always one group. Every term of the test is a register; the head's lit bits only
select which sum is compared. The reference model holds the same condition (pixel_backlog with end_hold, through
core_backlog at the core's rate), and the cases mark rows whose last take may wait.

Results
-------

Lone results in core cycles after the row update, on 7f6e3a0 and after the mend:

======================================  ===================  =========================
case                                    before               after
======================================  ===================  =========================
bench FIGURE result_latency             37                   20
backlog_close                           36                   19
backlog_early                           19                   19
bars_row_end                            24 and 27            20 and 20
band_backlog                            37                   20
comb_close, lone_comb_end(_core)        18                   18
lone_join_end, n = 8 to 192             26, 29, 30 (x4)      23 for every n
lone_join_end_core, n = 8 to 192        26, 29, 34, 34, 30   23 for every n
======================================  ===================  =========================

The hold, from a scratch trace (not committed): one cycle in 33 rows of the workload's throughput phase, where
row_cycles stays 512; one cycle a row in lit_fine_stripes_0 and _250; none in lit_fine_pitch, lit_fine_stripes_500,
the frame_start_core cases and pads_close; 11 cycles in two rows of pads_one_row_core; about 26 cycles in 6 of 9
rows of pitch_2 to pitch_10 at the sensor's rate, up to 8 in pitch_12 and 4 in pitch_16; 26 cycles in band_backlog
and backlog_close; 27 at most (pitch_8). At the core's rate a scratch probe read the RTL's peak in pitch_2 at 34
words against 29 and in pitch_3 at 39 against 38, and the model's in pitch_2 at 31 against 30. On the merged head
run depth-02 reads pitch_2 at 30 words in the group FIFO and 34 with the pixel FIFO, so the probe's 34 probably
counted both FIFOs. CORE_WORDS 74 and SENSOR_WORDS 55 stay.

The sign-off bench passed 16 of 16 (row_cycles 512, result_latency 20), coverage 99.34% of lines and 99.06% of
branches, mutants 27 of 30 and 19 of 20 in control logic, make cases-check, run_cut_tb (which fails without the hold
and without its lit-pixel gating), both ECO copies' case checks and benches (16 of 16, result_latency 20). In unit
synthesis (Yosys, slow corner, no scan) run_cut grows by 2,109 um2 and 2 flops and run_label by 624 um2 and 3 flops.

Not met or not run
------------------

- The hold does not bound every input. After the update the labeler still has the last group's records and the
  row-above runs that end in it, up to four of each, and a run that touches no row-above run takes a step of its
  own. A hand-built row (a bar at pixels 4,000 to 4,095; teeth at 4,000 and 4,088 to 4,094 with a dot at 1,000 on the
  next row; runs at 4,000 and 4,089 to 4,095 on the row after) gave the dot's result 26 cycles after its update at
  both rates. It was built outside the testbench.
- The hold delays the sts_row update (up to 27 cycles in the testbench); it does not make results leave earlier.
- More rows lose the bench's 4 to 8-cycle sts_row check, since the model marks held rows conservatively.
- The RTL also looks at group 509 when a 509 to 510 pair sits in the take register; the model looks at 510 and 511
  only. No case showed a difference.
- model/check_model.py's cycle reference runs without the hold.
- No timing analysis of the change was run here; trial-05 takes it.
