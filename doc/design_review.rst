ACE design review
=================

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They worked
concrete cases through it and reported only the faults they could show. There were 13 findings, 12 of them serious.
Each is fixed in the ACE plan or kept on purpose, and each names the testbench run or flow run that covers it.

A second reading of the plan against the requirements gave findings 14 to 18. Each was first shown by a directed run
or check on the design as it stood, and all five held.

Findings 19 and 20 came from the bench cases written for the mutants that survived release 1.0. Findings 21 to 23
came from a reading of run_label against the interface at its limits, and each was then shown by a bench case on the
RTL of release 1.0. The labeler change that answers them was written into the plan first and reviewed by two
reviewers who had only the requirements, the interface and the plan. Their findings that held are 24 to 30.
Finding 31 came from a run of the bench from a random power-up state. Findings 32 to 50 came from two reviews of the
group FIFO change (ACE plan, Throughput), each by a reviewer who had only the requirements, the plan, the interface and
the change, before its RTL. Findings 32 to 43 are those of the first version (one word a group), 44 to 50 those of the
second (count words and two unlit groups a cycle), which answered the first.

Finding 51 is the failing case behind moving the sts_row update to the end of a row's work (ACE plan, Row update),
which removed run_cut's row end hold and row-above limit. That change has had no review by a reviewer outside it.
Finding 52 is the failing case behind double words in the group FIFO and the take of four unlit groups (ACE plan,
Throughput). It was shown on the RTL by make stretch-rows and has had no outside review either.
Finding 53 is the area that the stretch rows' mend left over the specification's utilization, answered by moving the
pixel path's backlog from the pixel FIFO to the group FIFO. It has had no outside review.

The last column names the recorded run in which each cover now stands, for most of them the whole sign-off run of
route-12 on the freeze RTL (SIGNOFF PASS), or says that no run covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 24 18 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Run, as it stands
   * - 1
     - A band has all of one pad row in bank 0. Lane 0 fills every sorter slot while the next crossing of lane 1 lies
       left of them, so nothing can retire and both lanes wait for ever.
     - serious
     - The lanes stall separately. With two or fewer slots free only the lane with the lower frontier inserts.
       The head retires below both frontiers, and a head stuck in a full sorter is retired after 64 cycles with the
       sorter overflow error set.
     - lane_hang (one pad row in one bank and 40 crossings right of x = 2,048)
     - route-12 sign-off: lane_hang passes in the bench (16 of 16 items)
   * - 2
     - Previous-row runs P1 (label 3), P2 and P3 (label 7). C1 is written with 3, C2 merges 3 and 7, and C3 takes
       the freed label. The next row's run under C1 then joins the blob of C3, and two results come out wrong
       without a flag.
     - serious
     - A label that lost a union keeps its parent pointer and is released only after the second row swap.
     - u_merge (a U-shaped blob merging beside a blob that starts in the merge row, both arms continuing)
     - route-12 sign-off: u_merge passes in the bench
   * - 3
     - A row-end tag cleared in the slots misses the one or two crossings per lane still in the stepper pipeline.
       They enter tagged for the next row, sort behind it and are applied one row late.
     - serious
     - Each slot stores its row parity, and the key is {parity differs from the fill's, x}. Nothing is cleared.
     - workload (a pad against x = 0 and a fine-pitch row across a band boundary) and bands, against the model
     - route-12 sign-off: workload and bands pass in the bench
   * - 4
     - Apertures ending and starting at x = 102 put three crossings in one group, and eight 4-pixel apertures with
       webs put 3, 4, 4, 4 and 1 crossings in five groups. At two crossings per cycle the row takes 516 cycles.
     - serious
     - A retire queue filled ahead of the fill, four crossings applied per cycle, and two empty groups emitted in
       one cycle to regain the lead through the 16-group expected-map FIFO. The plan derives the worst legal row.
     - workload, phase 2, with rows of abutting apertures and sub-pixel webs, and webs
     - route-12 sign-off: workload and webs pass, row_cycles 512
   * - 5
     - With clk_pix at the core's period and no back-pressure, a core that needs 540 cycles a row drops beats, but
       the row counter still follows the source and reads 512. The throughput figure cannot fail.
     - serious
     - The workload fails on any FIFO overflow, sorter overflow or late crossing, over at least 32 rows of 128
       openings.
     - workload and its row_cycles figure. A fault that slows the core by one cycle per row must make it fail
     - route-12 sign-off: workload passes with row_cycles 512, and the slow-row fault makes it fail (faults, 2 of 2
       items)
   * - 6
     - rst_pix_n at frame row 1,000 while the geometry is kept. The edge records were stepped in place, so the next
       frame is compared against band row 42 with nothing to show it. A core reset alone fails the same way.
     - serious
     - After either reset the core discards the band state, drops beats and sets the reload request until a band is
       loaded and pix_sof arrives.
     - reset_core, reset_pix and reset_both, in mid-row and mid-band, checking the reload request and the results
       after the reload
     - route-12 sign-off: reset_core, reset_pix and reset_both pass
   * - 7
     - 128 openings split by paste streaks give 256 runs and 256 live blobs, and res_ready held low keeps the labels
       of closed blobs. The pool of 256 labels runs out inside the stated limits.
     - serious
     - Labels are released when blob_match has read the closed record, merged ones after two row swaps. A run that
       finds no label or no room is dropped from labeling, affected results carry the overflow mark, the label
       overflow error is set, and the pixel path never stalls. The interface states how long res_ready may stay low.
     - labels (label exhaustion and a full row half) with the label pool cases (the pool runs out in a row that
       has room for runs, with merge losers held, and the cases of findings 19 to 23), and backpressure, against
       the model's marked results
     - labeler-01: labels with every label pool case and backpressure pass
   * - 8
     - Blobs touching apertures 5, 6, 6 and 5, 6, 7 look the same when only the first aperture is stored, and a run
       torn along a web never records its second aperture. ECO 2 cannot be built on three reserved bits.
     - serious
     - The base carries the first and second distinct apertures of every run and blob through live logic (the second
       is in the result) and a third-seen bit. The flag and count bits are reserved.
     - workload (a bridged pair and a blob over three pads) and webs in the base, and the ECO 2 patch's bridges case
       (blobs on one to four apertures, joined by merges, and reused labels), which fails on the base RTL
     - route-12 sign-off: workload and webs pass on the base. The ECO 2 copy's bench passes with bridges (make
       ci-eco). The live aperture data held, but the reserved bits did not: they were constant in the base, so
       synthesis left out every register that would carry them (the feature memory's read register, three record
       copies in blob_acc, blob_match's fields and both result FIFO entries), and ECO 2 adds 21 registers, not about
       four
   * - 9
     - A FIFO word of data, sof and sol has no room for the loss mark when the dropped beat is the last of a row.
     - serious
     - Words are 67 bits with a lost-data bit, and run_cut checks that every row has 512 beats.
     - errors (FIFO overflow on the last beat of a row, and a late band)
     - route-12 sign-off: errors passes
   * - 10
     - The aperture and row-run macros were turned by 90 degrees. Their vertical Metal4 supply stripes then run
       parallel to the horizontal Metal5 straps and get no vias.
     - serious
     - No macro is turned. Both sit unturned against the west and east edges with pins facing down.
     - the grid check and IR run of the first full flow run
     - route-12 sign-off: grid (7 of 7 items) and ir pass, with a static drop of 0.10% (1.2 mV)
   * - 11
     - The SRAM read margin left out the capture flop's setup and the 5% derate, so the 512-word read has less of the
       period for wire and skew than planned. A clock advance of 0.3 ns still left hold at about -0.23 ns at slow on
       the write data and -0.03 ns at fast, about 530 macro inputs to repair.
     - serious
     - An advance of about 0.8 ns at slow, derived in the plan from the Liberty tables. Delay cells for what remains
       are counted in area and channel density.
     - the clock tree script's report of the advance at the macro clock pins, and the slack on macro pins at slow
       and fast in each run record
     - route-12: the clock report gives the 15 SRAM clock pins an offset of -0.762 ns mean at slow (spread 0.258
       ns), and sign-off's hold checks pass at every corner (+0.027 ns at fast), so every macro input meets hold at
       slow and fast. The run record gives no separate setup slack on macro pins
   * - 12
     - After 32 narrow openings in the last 256 pixels, blob_acc needs 64 cycles of the single-port feature memories,
       so a blob closing at the row end leaves about 54 cycles after the row, not 24.
     - serious
     - The feature read of blob_match has priority, the centroid divisions start on the feature record while the
       aperture read runs, and the find depth is bounded at closure. The plan counts the cycles, and the limits hold
       a goal of at most 24 on bench_result_latency.
     - latency (a dense row end with a lone closing blob) and the result_latency figure of the workload
     - route-12 sign-off: latency passes, result_latency 22 against the goal of 24 (goals, 4 of 4 items).
       labeler-01: the lone results of every latency and label pool case are within 24 on the RTL at the head
   * - 13
     - The cell ceiling in the limits is 64,000, twice the planned size, so a netlist of 96,000 cells would pass it.
     - not serious, no change
     - The ceiling is twice the estimate on purpose, because synthesis settings alone move the count by half. The
       size is held by SORT_SLOTS instead, set from the first synthesis to come nearest 32,000 placed cells.
     - the placed cell count of each full flow run against 32,000, reported in the README
     - route-12 sign-off: 89,653 cells placed and routed against 32,000 (66,678 logic cells from synthesis),
       counted by make units (ACE plan, Floorplan) and in the README
   * - 14
     - On rows where only the last 64 records in sweep order are active, each lane reads 224 inactive records before
       its first crossing of the next row. The fill waits for both lane frontiers, run_cut starves behind the
       16-group map FIFO, and the pixel FIFO overflows at the real clocks.
     - serious
     - A band rule in the interface: a lane reads at most K = 32 inactive records between two crossings, across row
       ends. The host cuts shorter bands to meet it, and the generator refuses bands that break it. The bound was
       measured at 76 at a row end and 50 mid-row on the RTL at the real clocks.
     - lane_hang, with the inactive case (exactly 32 at a row end and mid-row, exact results) and inactive_over (224,
       which must set the FIFO overflow and row length errors)
     - route-12 sign-off: lane_hang passes with the inactive and inactive_over cases
   * - 15
     - The host numbers each band's apertures from 1, so the next band's records overwrite a record that an open blob
       of the band before still reads when it closes. The result is wrong and no error is set.
     - serious
     - An aperture keeps one number in every band of a frame, and a number goes to a new aperture only after sts_busy
       has been seen low after the frame's last row, because a result can read its record any time after the blob
       closes while res_ready holds back the results before it. A frame holds at most 511 apertures.
     - bands, with the aperture_bands case (pads across two band boundaries keeping their numbers, new pads on new
       numbers loaded while the first band runs), and the model's check on number reuse
     - route-12 sign-off: bands passes with the aperture_bands case. The model's check on number reuse runs when
       make ci writes the cases again, and is in no run record
   * - 16
     - A closing and an opening crossing at one pixel from different lanes arrive in an order that follows the free
       slots, and so the pixel clock's phase. The web pixel is 0 on one run and the opening aperture on another.
     - serious
     - The base order at one pixel is openings first, whatever the banks. Each kept comparator's carry input is
       new_opening AND slot_closing, and ECO 1 swaps the types. Two openings at one pixel are not allowed.
     - webs, with the tie_order case (both arrival orders, with the sorter nearly full and nearly empty), and the
       sorter and fill unit benches
     - route-12 sign-off: webs passes with the tie_order case. No run covers the sorter and fill unit benches, which
       sign-off does not run
   * - 17
     - After a reset in mid-packet the DMA still delivers the rest of the packet, and the cleared receiver takes a
       payload word as a header, which can write a register or start half a band.
     - serious
     - A Restart packet (type 5). After either reset the receiver drops words through the first pkt_last, then whole
       packets until it takes a Restart. The host sends two Restarts after a reset.
     - reset_core and reset_pix (resets in an edge packet and a register write, with the DMA continuing and stale
       writes queued behind)
     - route-12 sign-off: reset_core and reset_pix pass
   * - 18
     - rst_pix_n asserted the core side's path reset and pkt_ready asynchronously while clk_core ran, so the host
       could count a word as sent that the core never took, and flops outside the reset sampled changing state.
     - serious
     - Each reset reaches the other domain through a two-flop synchronizer, assertion included, and acts there at
       clock edges. The FIFO read side waits one register after the write pointer's synchronizers, so it is
       cleared before the cleared write pointer can reach it.
     - the bench's port check (every clk_core output changes only at a clk_core edge or the core reset's
       assertion) and reset_pix at 12 phases before clk_core edges. The FIFO's reset order is checked by its unit
       bench only, which signoff does not run
     - route-12 sign-off: the bench's port check and reset_pix pass. No run covers the FIFO's reset order
   * - 19
     - Labels run out within every rule of the interface (label_pool_lone: 64 merge losers held, one run of the row
       dropped) and a lone blob closes at the end of that row. Its result leaves 225 core cycles after the row
       update, against 24, because run_label walks the runs of the row above for overflow marks before its row
       swap, about 1.56 cycles a run, and the latency budget does not count that walk.
     - serious
     - The walk is gone. A dropped run marks every blob with a run in its row or in the row above or below it
       within the frame (ACE interface, Errors), and the labeler decides the marks during the rows themselves and
       at the row swap.
     - labels, with the label_pool_lone and drop_both_ends cases (dropped runs at both ends of a row, then a lone
       close)
     - labeler-01: 24 cycles on both; on the RTL before the change label_pool_lone gives 225 cycles (mutants-01)
   * - 20
     - The same walk after a row that drops a run, followed by two rows of 129 continuing runs (label_pool_rows),
       puts the core behind the sensor. The pixel FIFO overflows in row 3 and sets its error, and results are lost,
       although every row is within the rate rule. The feature-port bound of the plan does not count the walk.
     - serious
     - As for finding 19.
     - labels, with the label_pool_rows and whole_row_drop cases (the whole row between the dropped runs, and a
       later row that needs every label again)
     - labeler-01: both pass; on the RTL before the change label_pool_rows gives sts_err 0x43 and 115 of 129
       results (mutants-01)
   * - 21
     - One run from x = 16 to the row end under 254 four-pixel teeth of the row above, and a dot that closes alone
       at that row end (wide_run_teeth), keep every rule. run_cut sent a run only when it ended, so run_label joined
       the 254 teeth one a step after the row's last beat, and the row swap waited for them. The dot's result left
       278 core cycles after the row update and the next row lost beats. With 128 teeth (wide_run_half) it was 152
       cycles.
     - serious
     - run_cut sends an open record for a run that goes on past a group with no run end while its queue is empty,
       and run_label joins the row-above runs under it while it grows (ACE plan, Throughput, Labeler).
     - latency, with the wide_run_teeth and wide_run_half cases
     - labeler-01: 23 cycles on both, no lost beat; on the RTL of release 1.0 they fail (278 and 152 cycles, sts_err
       0x03)
   * - 22
     - Row 0 holds 256 one-run blobs and takes every label. Row 1 drops a run at each end and adds to 254 labels
       (whole_row_drop). The mark pass then sent a MARK to each of the 256 blobs, two port cycles each, so the row
       took about 1,020 port cycles against the 736 of a sensor row, and the later rows lost beats.
     - serious
     - Marks by row, decided at the row swap and carried by the row-below runs' own commands, with no command of
       their own (ACE plan, Label overflow).
     - labels, with the whole_row_drop case, which also takes all 256 labels again in a later row
     - labeler-01: passes; on the RTL of release 1.0 it fails (sts_err 0x43, 161 results missing)
   * - 23
     - Any second pass at a row end costs about ten cycles even over no runs, on a path that uses 23 of its 24.
       Labels run out in a row whose first and last runs are dropped, and a lone blob closes at that row end
       (drop_both_ends).
     - serious
     - As for finding 22. There is no second pass, so the row swap never waits for one.
     - labels, with the drop_both_ends case
     - labeler-01: 24 cycles; on the RTL of release 1.0 it fails (407 cycles)
   * - 24
     - The plan said that about four row-above runs are left for a wide run's last record. Under 254 teeth that is
       two or three joins and the ADD, past the spare cycle of the row end. The first RTL of the change showed it
       (wide_run_teeth, 25 and 26 cycles), because each open record also took a step of its own.
     - serious
     - An open record stays in the input buffer until the next record of its run replaces it in the same cycle.
       The rate rule allows one row-above run in any two groups, so the last record has at most one join, the one
       that a short last run could also make.
     - latency, with the wide_run_teeth case
     - labeler-01: 23 cycles
   * - 25
     - The requirements ask for one row per 512 core cycles while a row has at most 128 openings. Pads of 4 pixels
       at an 8-pixel pitch in consecutive rows give one run per group, each an ADD to a record that is not held,
       2 port cycles a group against 1.4375, 72 cycles of backlog over 128 groups, and the pixel FIFO overflows.
     - serious
     - None. It stands as a miss of the specification (signoff/pending, openings_pitch), and the interface promises
       128 openings only at a 16-pixel spacing. ACE plan, Throughput compares four ways to hold closer pitches. At
       an 8-pixel pitch the cheapest is a run queue of 32 records (960 flops, about 2.4 points of utilization), and
       every way at a 4- or 2-pixel pitch needs 6 points or more.
     - labels, with the pads_close case (must lose beats) and pads_spaced (16 pixels apart, must keep up)
     - labeler-01 testbench runs: pads_close loses 161 beats (sts_err 0x03), the same cycle for cycle on the RTL of
       release 1.0, and pads_spaced matches the model
   * - 26
     - The rate rule read as 0.7 per group over two groups allows one run in any two groups, so openings 12 pixels
       apart break it, and it did not say in which group a run or a join counts, nor what closes cost.
     - minor
     - The interface counts a run in the group of its last pixel and a join in the group of the joined run's last
       pixel, and gives the 16-pixel spacing. The plan pays each close out of the NEW that began its blob.
     - the rate check of gen_cases.py on every label pool and wide-run case
     - labeler-01 (the cases are generated under the rule)
   * - 27
     - As first written, the plan's mark paths ignored frames. A frame's last row would have marked the next frame's
       first-row blobs, and a drop in a frame's first row would have marked the previous frame's blobs that close
       there, against ACE interface, Errors.
     - minor
     - The plan states that a frame's first row sends no mark and that its closing set takes its flag from the
       previous row's drops alone. The RTL did so from the start.
     - labels, with the frame_drop case (a run dropped in the last row of a frame and in the first row of the
       next), and the model's own check (check_model.py) on a copy that ignores frames
     - labeler-01 testbench runs: frame_drop passes, and fails on scratch copies of run_label that ignore the frame
       start in the closing flag (250 results wrongly marked) or in the row-below mark (4)
   * - 28
     - As first written, the plan joined every row-above run that starts by an open record's last pixel. That joins
       a run that ends before the current run starts, and passes one that reaches past the record, which a later run
       of the row also touches.
     - serious
     - The plan states the rule the RTL holds. A head run joins when it ends at or after the run's start and starts
       by the record's last pixel, and it is passed only when it ends by that pixel.
     - workload, latency and labels, in which long runs pass over many row-above runs
     - labeler-01
   * - 29
     - The plan did not say whether a run in a row that already holds 256 runs makes joins in its open records.
       If it did, two blobs would be joined through pixels that belong to no blob.
     - minor
     - The count changes only when a run is written, so a run of a full row takes no label and makes no join in
       any of its records. The plan says so.
     - no case has a long run in a full row
     - none
   * - 30
     - The plan did not count the area of the change.
     - minor
     - ACE plan, Floorplan, gives the placed area of labeler-01 against the freeze RTL.
     - make ci
     - labeler-01
   * - 31
     - After power-up and the initial reset, a lit pixel in the first group of the first row takes an aperture
       number from flops that no reset clears. span_fill's partial map of the group in progress is cleared only at
       a row end. With every register set to ones, first3_rank and label_pool each give one result with first
       aperture 511 when they run first in their test, and with every register drawn at random another aperture
       at each seed. A path reset in mid-row leaves the same flops holding apertures of the abandoned row. ACE
       plan, Resets says that a core reset clears every core register.
     - serious
     - The partial map (partial_ap) is reset to zero by span_fill's path reset, and is still cleared at every row
       end. No other register changed.
     - make power-up (tests/power_up/run.sh) at seeds 1 to 3, outside the sign-off bench, which runs these cases
       after others
     - reset-01: make power-up passes at seeds 1 to 3, and failed at each of them on the RTL before the fix
   * - 32
     - With one word a group, every unlit group that arrives while a dense stretch is paid off waits too, so the peak ahead of run_cut is about 160 - 16P groups at a pitch of P (128 at 2 pixels), not the 27 to 44 counted from runs.
     - serious
     - Count words for stretches of unlit groups, sized by a sweep in the testbench.
     - pitch_2 to pitch_16 at six phases
     - pitch-01: 64 words hold every pitch at both rates
   * - 33
     - A word that arrives as the head is popped went to storage and reached the head a cycle late, moving sts_row to 7 to 9 cycles.
     - serious
     - The head takes the incoming word when storage is empty and the head is free or leaving.
     - sts_row's 4 to 8 cycles in every run, pix_fifo_tb
     - pitch-01: 6 to 7 cycles on rows kept up with
   * - 34
     - The rate rule charged nothing for row-above runs that the labeler passes without a join.
     - serious
     - The model charges a labeler step for each pass.
     - the model's own checks (check_model.py)
     - pitch-01
   * - 35
     - A lone result behind a row whose tail keeps the 0.7 rule but whose run queue is full at the sts_row update leaves after 38 cycles.
     - serious
     - Open. The bound applies to every lone result. The dense row ends miss it, and the miss stands in signoff/pending.
     - backlog_close, backlog_early, bars_row_end and band_backlog in the workload run, whose result_latency figure sign-off's goal judges
     - faults-01: 41 cycles (band_backlog), 38 (backlog_close), 28 and 31 to 32 (bars_row_end), a miss
   * - 36
     - pads_close keeps up with the group FIFO and could no longer end with sts_err 0x03.
     - serious
     - Its expectation is exact results with no error. bars_over (256 openings) keeps the drop path tested.
     - pads_close, bars_over
     - pitch-01
   * - 37
     - With an 8-word pixel FIFO the inactive-record rule would hold only 29 records at the group FIFO's limit.
     - serious
     - The pixel FIFO keeps 16 words, and the rule's limit of 55 words includes a read of 32 inactive records.
     - inactive_peak
     - pitch-01: 51 words, no beat lost
   * - 38
     - An unlit last group could overrun a full queue under the room test on the word's own records.
     - minor
     - An unlit last group counts the end-of-row entry.
     - run_cut_tb
     - unit bench
   * - 39
     - sts_row's condition named the group FIFO's state, which no port shows.
     - minor
     - Stated as no word waiting in the model just before the row's last beat.
     - every run, rows inside a backlog marked by the case
     - pitch-01
   * - 40
     - The THRESHOLD sentence was not in port terms.
     - minor
     - The interface gives the window in ns from the row's first beat.
     - threshold cases in the bands run
     - pitch-01: taken up to 22.6 to 29.1 ns, missed from 30.0 ns
   * - 41
     - Whether a band start is in time now depends on a backlog the host cannot see.
     - minor
     - A band start sent before the band's last beat is in time.
     - band_backlog
     - pitch-01
   * - 42
     - The change costed the other way but not its own area.
     - minor
     - The plan's storage and area table carries the group FIFO ways.
     - trial placement and the release run
     - placement trials: 45.5% at 64 words
   * - 43
     - A beat lost at a row start merges rows, which Errors did not describe.
     - minor
     - ACE interface, Errors describes it.
     - none
     - none
   * - 44
     - A merge into the only stored word in the cycle that word moves to the head loses a group.
     - serious
     - A merge goes only into a stored tail that stays in storage.
     - drain_race, group_fifo_tb, the group FIFO proof
     - pitch-01, unit bench, proof at two words
   * - 45
     - 11-bit words marking a count word by sof would stop run_cut under the reload request.
     - serious
     - 12-bit words with a count flag.
     - reset_pix with a band started in mid-frame
     - pitch-01
   * - 46
     - The core's-rate recount covered only 2, 4 and 8 pixels, and the serial rule needed 86 words.
     - serious
     - The rule is the overlapped-stage model, and the depth comes from the sweep at both rates.
     - pitch cases at the core's rate, with offsets
     - pitch-01: peak 60 of 65 words
   * - 47
     - An 8-record queue cut the inactive-record margin below K = 32 at 48 words.
     - serious
     - 64 words, with inactive_peak in the sweep.
     - inactive_peak
     - pitch-01
   * - 48
     - A second read of the map FIFO would cost 0.25 points and its data is never used.
     - serious
     - A pair needs only two words in the map FIFO and a pop of two.
     - run_cut_tb, span_fill_tb
     - unit bench
   * - 49
     - A stretch that starts in the head takes a second word.
     - minor
     - The model counts the head as a word.
     - the sweep against the model
     - pitch-01
   * - 50
     - Words waiting counted with the row's own last group exclude every row whose last group is lit.
     - minor
     - Counted just before the last beat.
     - early_close and the latency rows stay checked
     - pitch-01
   * - 51
     - Seven runs that end at pixel 4,070, each over 32 one-pixel blobs of the row above, with the row's last two
       groups unlit, and a dot closing alone at the same row end. sts_row moved when run_cut took the last group, and
       the labeler still had 224 merges to make, so the dot's result left 171 cycles after the update. Holding the
       last take, or lit takes, for the labeler's work cost about 105 cycles a row in rows of 140 to 162 runs that
       each join a row-above run, and the pixel FIFO overflowed there at the core's rate.
     - serious
     - sts_row counts a row once its row end is applied and blob_acc has finished every command ahead of it. The row
       end hold and the row-above limit are removed.
     - make lone-latency (lone_merge_end, lone_pair_end, lone_group_end, lone_join_end, at both rates), the bench's
       sts_row delay of 14 to 18 cycles on rows that the model does not hold
     - row-update-01
   * - 52
     - 128 one-pixel openings at a 2-pixel pitch, lit from pixel 0, and behind them 127 runs of 5 pixels at a 10-pixel
       pitch from pixel 2 of a group, at the core's rate. run_cut waits about 90 cycles for the fill and 75 for the
       port, every partly lit group that arrives meanwhile takes a group FIFO word (101 to 117 words at the peak), and
       the unlit tail of 320 groups at two a cycle leaves the row at 516 to 519 cycles.
     - serious
     - Double words of 17 bits hold two partly lit groups, 51 words and the head. run_cut takes four groups of an
       unlit run word in a cycle, and span_fill draws four groups with no crossing in a cycle. Rows whose ADDs need
       more port cycles than the wait leaves of the row still exceed the core's limit.
     - make stretch-rows (partly_lit at 4, 5, 8 and 10-pixel runs), the core_rate run, group_fifo_tb, run_cut_tb,
       span_fill_tb, the group FIFO proof
     - stretch-01: every row 512 cycles, at most 51 words
   * - 53
     - Utilization. With the stretch rows' mend the head's placed cells point past the specification's 48% with both
       ECOs. pix_fifo held 16 beats of 67 bits in flops, about four times a group FIFO word a group, and at the core's
       rate its depth beyond the crossing's only held beats that the group FIFO had refused, which it never gives back.
     - serious
     - The pixel FIFO holds the 8 beats that the crossing needs at any phase, and the group FIFO 59 words and the head,
       8 words for the 8 beats. The inactive-record bound counts 8 beats and 8 group FIFO words, and K stays 32.
     - make bench, make stretch-rows, pix_fifo_tb at the sensor's rate and at the core's period from 18 phases, the
       bench's overflow burst at 8 beats, make equiv at 59 and 51 words against 5851404
     - pixdepth-01: 45.2% at detailed placement (45.6% before), every row that passed still passes

ECO readiness against what the ECOs needed
------------------------------------------

The plan kept room for both ECOs in the base: setup slack on the sorter's kept compare paths of at least 0.3 ns at
slow, cell density in the sorter region of at most 60%, and utilization with both ECOs of at most 48%. Route-12's
readiness check (scripts/eco_readiness.tcl, from make signoff) measured 0.379 ns on the compare paths (5% OCV),
68.0% in the worst 50 um bin of the sorter region, and 48.59% utilization with both ECOs' allowance; the last two
miss the plan.

- ECO 1 (eco1-05) needed 51 new cells and removed 50 in the compare logic. Legalization moved its new cells by
  5.4 um at most, so the dense region still held them. The compare slack did not carry over: the paths through
  the touched nets read -1.726 ns after the route, since the new cells and their wires replace the base's sized
  and buffered ones, and three repair rounds (21 and 2 slow outputs buffered, then sizing) took them to +0.083 ns.
  The 0.379 ns measured before the change is no bound on the routed change.
- ECO 2 (eco2-04) needed 21 registers, not the four that finding 8 expected, since the reserved bits were constant
  in the base and synthesis had left out every register that would carry them (finding 8 above). The live
  aperture data held as planned. Its paths through the touched nets read -0.139 ns after the route and needed a
  repair round and the fix stage (a weak buffer chain on p2_valid's load_held net).
- Each ECO stayed inside the outline and the specification's size limits; the utilization figure with both ECOs
  stays over 48% because the block is 2.8 times its planned cell count in a frozen outline.
