Run pitch-01: the group FIFO for openings at any pitch (testbench sweep, bench, and trial placements)
=====================================================================================================

Release 1.1 kept up with the sensor only for openings at least 16 pixels apart, and pads_close lost 161 beats. Pitch-01
is the testbench and placement work on the group FIFO change of ACE plan, Throughput: the depth sweep in the
testbench, the whole bench with coverage and mutants at the chosen depth, and trial placements. No routed database of
the change was completed, so nothing here is signed off.

Testbench
---------

The sweep ran the pitch cases (128 openings of P/2 pixels, at least one, in consecutive rows across a frame start),
pads_close and the directed cases on the RTL of the change at six clk_pix phases each (two seeds, three phases), with
beats back to back at the sensor's rate and at the core's rate. The table is in ACE plan, Throughput. In short:

==============================================  ===================================================================
configuration (run queue of 8 records)           result
==============================================  ===================================================================
one word a group (first version), 16 records     128 words needed at 2 pixels (peak 135 with the pixel FIFO)
count words and pair take, 40 words              no beat lost at the sensor's rate; not run at the core's rate
count words and pair take, 48 words              sensor's rate holds; core's rate loses 25 to 349 beats a pass at
                                                  5 to 10 pixels and in pads_close (sts_err 0x43)
count words and pair take, 56 words              core's rate loses 10 beats a pass at 8 pixels with the openings
                                                  5 to 7 pixels off the row end
count words and pair take, 64 words              no beat lost at any pitch, offset and phase at both rates; peak 60
                                                  of 65 words (core's rate), 42 (sensor's rate)
==============================================  ===================================================================

At 64 words every nine-row pitch case took 9 x 512 cycles at the core's rate from its first beat to its last sts_row
update, plus the update's 7 cycles. Rows kept up with gave sts_row 6 to 7 cycles after their last beat.

Whole bench at 64 words (signoff run --only lock,design,bench, then with coverage and mutants, on the merge that
landed here)::

   bench: 16 of 16 runs pass, 28.8 s of simulation against the 40 s limit
   FIGURE row_cycles 512
   FIGURE result_latency 22
   mutants: 86.7% caught (85% needed), control mutants 95% (70% needed)

No mutant drawn in group_fifo, run_cut or span_fill survived (14 drawn there). Five survived elsewhere (mutants 1, 20,
22, 23 and 103, in div_radix4, the two SRAM wrappers, sync_2ff and run_label) and have no better test yet. Both ECO
copies' benches passed (make ci-eco), and make eco-cases-check passed for both.

- The slow_row fault (one idle cycle after every row) now makes the workload fail on its cycles a row (513 against
  512), where the release 1.1 bench on the same RTL passed with row_cycles 513, because the group FIFO hides a slow
  core from the overflow check for about 80 rows.
- inactive_over, a release 1.1 case outside the host rules, no longer loses beats at any depth from 32 to 64 words,
  since the fill stall falls on unlit groups that one count word holds. Its files are unchanged. The testbench now
  accepts an outside case that loses no beat and then compares its results exactly with the model's (256 match).
  This is a change of the bench beyond pads_close's expectation and the added cases.
- Lone results of dense row ends are listed, not bounded: backlog_close 38 cycles, bars_row_end 28 (12 bars) and 31
  to 32 (16 bars), band_backlog 41.
- The group FIFO's proof (make proof) passes only at two words; at three to five words the solver did not finish in
  20 to 25 minutes.

Trial placements
----------------

Synthesis to detail placement at the release's thread count (8), with flow/cts.tcl of cts-01.

===========================  ==============  ==========  ==========  ====================
RTL                           design area     WNS slow    TNS slow    utilization with the
                              (um2)           (ns)        (ns)        ECO allowance
===========================  ==============  ==========  ==========  ====================
area-06 (release 1.1)         2,491,377       -0.043      -0.111      45.2%
one word a group, 48 words    2,479,476       -0.412      -79.738     45.0%
count words, 48 words         2,497,297       -0.293      -16.302     45.3%
count words, 64 words         2,508,835       -0.810      -0.902      45.5%
===========================  ==============  ==========  ==========  ====================

The worst paths at placement are the labeler's fresh-label loop in three of the four (u_run_label.fresh[117] to
fresh[243] at 64 words) and the edge stepper's lane queue at 48 words with count words. At 64 words the group FIFO
holds 3,409 cells and 77,992 um2 at detail placement, and run_cut 177,378 um2 (area-06's final database: 238,603 um2).

.. image:: pitch-01-units.png

*The placed database at 64 words by unit (make units). The group FIFO (light green) sits north-west, between the
pixel FIFO on the west edge and the edge banks, rather than on the path to run_cut.*

The 48-word RTL with count words was taken on through the back end on cores 7 to 14 (12 threads) and stopped in the
repair stage, because the session's time ran out::

   cts      wns max -0.852   tns max -64.499    (area-06: -0.301, -0.615)
   groute   wns max -1.317   tns max -625.338   (area-06: -0.468, -174.421)
   repair   tns max -191.379 when stopped       (area-06 started repair at -50.005 and closed)

After the tree 291 failing endpoints were in run_label (the fresh-label loop, worst -0.852 ns) and 49 in the group
FIFO: its per-word clock gates' enables, whose path runs from the pixel FIFO's read pointer through the word
multiplexer, the compare and the merge decision (-0.669 ns at u_group_fifo.entry[32].u_clk_gate). The tree's register
spread at slow was 0.538 ns (area-06's tree stage: 1.018 ns).

Open
----

- The base has not been routed with the change. The gating checks of the group FIFO's word gates need the write
  enable made independent of the compare (a merge counted in the tail register and never written to storage, with
  the head loading the count from there). That version was written and failed its own unit bench's white-box check
  of the storage, then hung at depths 5 and 64 in that bench, so it was taken back and is not in this commit.
- The fresh-label loop reads 0.4 to 0.8 ns worse at placement than in area-06 with each of the three new netlists.
- Utilization is expected near 48% at 64 words (45.5% at placement, area-06 gained 2.58 points after placement).
