ACE plan
========

ACE compares one 4,096-pixel swath of a backlit line sensor with the stencil's Gerber data. It is one flat block,
``ace``, on the IHP SG13G2 kit, with nine SRAM macros and its core at 115 MHz. It was planned at about 32,000
placed standard cells, and the freeze RTL places 82,068 (Floorplan). What is seen at the ports is specified in the
ACE interface. This plan is the design behind it, with its floorplan and clocking.

The design and its units
------------------------

Two paths meet in ``run_cut``. The geometry path turns the band's polygon edges into an expected aperture number for
every pixel of the row. The pixel path thresholds the sensor's pixels and cuts them into runs. Each run carries the
apertures it overlaps into the labeler, and closed blobs leave as results.

.. code-block:: text

   pkt_rx --> edge_step --> xsort --> span_fill ---------------+
      |                                                        v
      +--> regs      pix_rx --> pix_fifo --> group_fifo --> run_cut --> run_label --> blob_acc --> blob_match --> res_tx
      +--> aperture records (blob_match) --------------------------------------------------------------^

Everything runs on clk_core except ``pix_rx`` and the write side of ``pix_fifo``.

- ``pkt_rx`` takes packet words through a two-entry skid buffer, so pkt_ready comes from a register. It decodes
  register writes, edge records, aperture records and band starts.
- ``regs`` holds THRESHOLD, the sticky errors, the reload request, sts_row and sts_busy.
- ``edge_step`` has two lanes, one per edge bank. Each lane reads one 64-bit record per cycle, adds the slope, writes
  the record back to the same address and emits a crossing when the record is active on the row. A lane keeps its
  frontier, the x of its last crossing, which bounds everything it emits later in the row. The lanes stall
  separately, and the stepper never runs more than one row ahead of the fill.
- ``xsort`` is the parallel insertion sorter described under The sorter.
- ``span_fill`` walks the row at eight pixels per cycle. It applies up to four retired crossings per cycle to the
  winding count and writes one expected-map word (eight 9-bit aperture numbers) per group into a 16-group FIFO, with a
  flag for a group that holds no crossing. When neither of the next two groups holds a crossing it emits both in one
  cycle, and four in one cycle when none of the next four does. It passes a group only when both lane
  frontiers are at or beyond the group's end, or both lanes have ended the row.
- ``pix_rx`` registers the pixel pins and writes the pixel FIFO. A beat that finds the FIFO full is dropped, and the
  next word written carries a lost-data bit.
- ``pix_fifo`` holds 8 words of 67 bits (data, sof, sol, lost) in clock-gated flops, the depth that the crossing
  needs (Clocks and modes).
- ``group_fifo`` takes a beat from the pixel FIFO every cycle while it has room, thresholds it and holds 59 words of 17
  bits and a head: a group's lit bits with its row flags, a count of up to 256 groups that are all unlit or all
  fully lit, a pair of groups of which the second adds no run boundary, or a double of two groups without row flags of
  which the second is partly lit (Throughput).
- ``run_cut`` takes one thresholded group and one expected-map word per cycle, two groups of one word and two map
  words, or four unlit groups and four map words (Throughput), and cuts runs with
  their x range, sums, overlap count, first and second distinct aperture and a third-seen bit. It also counts the
  beats of every row. A run that goes on past the end of a group in which no run ends gets an open record, which
  carries the run's start and the group's last pixel, when the run queue is empty.
- ``run_label`` labels each run against the previous row's runs in the row-run memory, with union-find in the
  equivalence memory. Each current run is written with its root as known at that time, and paths are compressed as
  the finds go, so chains stay short. The open records of a run take its label and make its joins while the run
  grows, and its last record adds its features (Labeler below).
- ``blob_acc`` keeps a 128-bit feature record per label and updates it by read-modify-write. It holds the current
  label's record in registers while consecutive runs hit it. A union adds the loser's record into the root. A label
  that lost a union keeps its parent pointer until the second row swap after the union, when no half of the
  row-run memory can still name it.
- ``blob_match`` reads a closed blob's feature record, with priority over ``blob_acc``, then the aperture record of
  its first aperture. Radix-16 dividers (``div_radix16``) form the centroids and the area ratio, and the aperture
  record is read in the cycle the feature record arrives. A close is taken into a close register whenever that is
  empty, so ``run_label`` can hand over the next one at once. Two records can be in work, each in a bank of its own
  with its own cy divider. cx keeps its quotient in a register, so that the next word can load it in its last step.
  The ratio takes one step from the overlap register in its start cycle, when the aperture record arrives, and keeps
  the divisor and its triple in registers of its own. Its eighth step runs on its registers in the record's cycle, so
  the aperture read register feeds one narrow step only. Each radix-4 step takes its three signs from comparators of
  its own (trees of generate and propagate pairs), so its remainder select does not wait for the differences' carry
  chains. Each step is a module of its own (``div_radix4_step``, the same in all four dividers), which synthesis
  maps alone and then flattens into its divider, so that the mapping of the rest of ``ace`` does not lengthen it. The next feature record is asked for two cycles after the last one arrived, once ``res_tx`` will have room
  for the record in work when it forms (two entries free while an older record leaves). The older record then always
  forms and leaves six cycles after its word, before the younger one's divisions reach its quotients, and with
  res_ready high a label is freed every 4 cycles (Label overflow). res_ready held low delays the aperture read of
  every later blob without bound, which is why the host reuses an aperture number only after sts_busy has been low
  (ACE interface, Aperture records). The macro keeps its output through packet writes, so the record read stays valid
  until the result is formed. ``blob_acc`` gives the aperture field of the word with a select of its own, so the
  aperture macro's enable and address wait only for the feature macro's data. The x offset is registered in the cycle
  after cx ends, and the y offset adds cy's last digit to a registered difference of its upper digits and the expected
  centroid, so neither subtraction lies between the record and ``res_tx``.
- ``res_tx`` holds the result FIFO and sends each record as two 64-bit beats.

Clock gates, synchronizers and SRAMs sit behind the wrappers ``clk_gate`` (sg13g2_slgcp_1), ``sync_2ff``,
``rst_sync`` and one wrapper per SRAM type. Every SRAM read is captured two cycles after the request in a register
at the macro's pin edge, with no logic between the pin and the register.

.. list-table:: Memories
   :header-rows: 1

   * - Role
     - Master
     - Instance
     - Use
   * - Edge bank 0 low and high words
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - u_edge_step.u_mem_bank0_lo, u_mem_bank0_hi
     - Port A reads, port B writes back. Address bit 8 selects the band half, so a load fills one half while the
       stepper works on the other
   * - Edge bank 1 low and high words
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - u_edge_step.u_mem_bank1_lo, u_mem_bank1_hi
     - As bank 0
   * - Aperture records
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - u_blob_match.u_mem_aperture
     - Written by pkt_rx, read by blob_match with priority
   * - Label features low and high
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - u_blob_acc.u_mem_feature_lo, u_mem_feature_hi
     - One 128-bit record per label. The bridge flag and aperture count of ECO 2 are reserved bits here
   * - Label equivalence
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - u_run_label.u_mem_equiv
     - Root label and flags. Port A reads, port B writes
   * - Row runs
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - u_run_label.u_mem_runs
     - Two halves of 256 runs, previous and current row, swapped every row

The macro inside each wrapper is ``u_macro``. A_DLY and B_DLY are tied high and the BIST pins are tied inactive.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Drives
   * - clk_core
     - 8.695 ns (115 MHz)
     - 40 ns
     - Everything except the pixel input stage
   * - clk_pix
     - 12.5 ns (80 MHz)
     - 40 ns
     - pix_rx and the write side of pix_fifo

The two clocks are asynchronous. The only crossing of data is the pixel FIFO. Its Gray pointers cross through two-flop
synchronizers, and a storage word is read only after the synchronized write pointer has passed it. The other crossings
are the releases of the resets through ``rst_sync``. THRESHOLD and every other register written by packets live in
clk_core, so nothing else crosses. The synchronizer's first stage and the FIFO storage read get the specification's
bound of 8.0 ns and no hold check. These exceptions are written in the constraints with their reasons, and there is no
multicycle or false path inside one clock.

The pixel FIFO is only as deep as the crossing needs to pass one beat every cycle, and the backlog waits in the group
FIFO, whose 17-bit words cost about a quarter of a 67-bit beat. A slot written at a clk_pix edge is busy until the
write side sees it read:

- the write pointer moves at that edge, and the next clk_core edge samples it, within one core period (a)
- two clk_core edges later it has passed the synchronizer's second flop and the register behind it, so valid rises
- the pop comes one cycle later, and the read pointer moves at that edge
- the next clk_pix edge samples the read pointer, within one pixel period (b), and the edge after passes it through
  the second flop, so the slot can be written again at the edge after that

That is a + 3 core periods + b + 2 pixel periods, plus one period of its own clock for each synchronizer that
resolves an edge late. At the core's rate a + b is one period, so a slot is busy for 6 cycles, or 8 with both
synchronizers late, at any phase. At the sensor's rate it is busy for at most 4 x 8.695 + 3 x 12.5 = 72.3 ns, or
93.5 ns with both late, which is 7.5 beats. The depth is therefore 8 words, the smallest power of two that takes a beat
every cycle at the core's rate. A cycle in which the group FIFO refuses a word then uses up a beat of the pixel
FIFO's slack, which the group FIFO's extra words make up (Throughput, Depth).

There are two modes, each with its own constraints.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - What is timed
   * - func
     - 0
     - 0
     - Both clocks at their own periods, scan muxes and reset bypasses inactive
   * - shift
     - 1
     - 1
     - Both clocks at 40 ns, every flop on its scan input, clock gates open, raw resets past ``rst_sync``

The flow's own constraints leave scan_en and test_mode free, so that the shift paths get hold repair together with
the functional paths. Sign-off times both modes at the slow corner (slow_1p08V_125C) and the fast corner
(fast_1p32V_m40C for the cells, fast_1p32V_m55C for the SRAMs, the only fast corner the kit ships for them), with the
specification's uncertainty and 5% derate on cells and nets.

Resets
------

The port behaviour of both resets is given in the ACE interface, Resets. A core reset alone clears the band state, the
labels, the result FIFO and every core register except those read only while a valid flag of their own is set (queue
entries, pipeline stages, read data). span_fill's partial map of the group in progress is among the registers reset,
so that neither power-up nor a reset in mid-row leaves an aperture behind for the next row. A pixel reset alone drops
the pixel input, empties the pixel FIFO and makes the core abandon its row, band state and open blobs, because the
edge records were stepped in place and rows no longer line up. It keeps the registers, the sticky errors, sts_row and
results already formed. Either reset sets the reload request.

Each reset is asserted asynchronously only in its own domain, where every flop is reset together, and is released
there through ``rst_sync``. It reaches the other domain through a two-flop synchronizer for its assertion as well as
its release, and acts there at that domain's clock edges. A pixel reset alone therefore clears the core's path state
at a clk_core edge and lowers pkt_ready one edge later, and no flop of either domain samples a flop that the other
domain's reset clears in mid-cycle. ``pkt_rx`` is cleared by the core reset alone. Under a pixel reset it keeps its
input buffer and carries out the register writes held there in order, while edge, aperture and band-start words
are dropped, so every word that the host saw accepted is taken and no accepted register write is lost. The pixel FIFO's two sides are
cleared at different times, and the FIFO must never pass an unwritten or stale word to ``run_cut`` in between.

After either reset ``pkt_rx`` is in a drop state. It drops words up to and including the first word with pkt_last,
then drops whole packets until it takes a Restart packet, with pkt_ready high and no error. A pixel reset alone puts
it in this state too, at the edge after pkt_ready falls, because the core abandons the band state anyway, and the registers written before the reset
are kept. The host's sequence of two Restart packets after a reset is given in the ACE interface, Resets.

The cycle figures from each pin to its effect in each domain (ACE interface, Resets) follow from the two
synchronizer stages in ``rst_sync``, which samples the other domain's reset as data, and from the ``pkt_ready``
register, which takes the path reset as data one edge after the path state. The release sequence in the own
domain is as follows. Release takes the two synchronizer stages, and a port register adds one more cycle before the
port accepts traffic. The
minimum length that the interface gives is set so that the pulse spans the whole release sequence of the slower clock
plus one cycle, because a release that falls in the first stage's recovery window resolves one cycle late.

- In clk_pix, 2 synchronizer stages + 1 port register + 1 cycle of recovery window = 4 cycles x 12.5 ns = 50 ns.
- In clk_core the same 4 cycles take 4 x 8.695 = 34.8 ns, so the 50 ns pulse covers them with 15 ns to spare.

With that length both FIFO sides and both combined-reset synchronizers are held in reset together for at least one
full cycle of each clock, whatever the phase of the pulse against either clock. The testbench runs each reset alone
and both together at this length (reset_core, reset_pix, reset_both).

Throughput
----------

A row is 4,096 pixels, or 512 groups of eight. ``run_cut`` takes one group per cycle, so the core's best is 512
cycles per row, which is the throughput target. The sensor delivers a row in 512 x 12.5 ns = 6.4 us, which is
6,400 / 8.695 = 736 core cycles. At the sensor's rate the core therefore has 736 - 512 = 224 spare cycles per row for
band loads, labeler bursts and feature merges.

The workload run measures the core's capacity in its second phase, where clk_pix runs at the core's period and beats
arrive back to back. The run fails on any FIFO overflow, sorter overflow or late crossing, and on more than 512 core
cycles a row, counted from the phase's first beat to the sts_row update of its last row, less the update's delay on a
row that the core kept up with. A core that is one cycle a row too slow gains one word a row, which the group FIFO
(below) would hide for about 80 rows, so the overflow alone no longer catches it within the 32 measured rows.

**Stepper.** A band has up to 512 records, 256 per lane, so one pass over a row takes 256 cycles plus the pipeline. The
stepper runs ahead of the fill, held back by the sorter's slots and the one-row limit.

**Inactive records.** A lane reads every live record of its bank on every row, one per cycle, and a record that is not
active on the row gives no crossing. While a lane reads inactive records its frontier stands still, and the fill
stops at the group of the lane's last crossing. ``run_cut`` then lives on the groups between it and that crossing,
while the beats that arrive, one every 1.4375 core cycles at the sensor's rate, wait in the pixel FIFO and the group
FIFO. We count 16 beats of waiting room for the two FIFOs together: the 8 words of the pixel FIFO and 8 of the group
FIFO's 59 words and head, each of which holds at least one group. The rate rule keeps at most 28 words waiting at the
sensor's rate, so at least 32 words are free, and the count below is conservative by 24 beats or more. The tightest
case is mid-row:

- The fill is at most L = 16 groups ahead of ``run_cut``.
- The other lane can fill the sorter with crossings beyond the stalled lane's frontier while three or more slots are
  free. The stalled lane then inserts alone into the last two slots, so its last crossing lies at most about two
  groups beyond the fill.
- ``run_cut`` can therefore wait 16 + 2 + 16 = 34 beats, or 34 x 1.4375 = 48.9 cycles, before a beat is lost.
  Counting the 32 free group FIFO words instead of 8 gives 58 beats, 83.4 cycles.
- From the read of the next active record to ``run_cut``'s use of its group the pipeline takes about 8 cycles: two
  for the edge memory read, one in the lane's crossing queue, one for insertion, one for the registered head flag,
  one in the retire queue, one for the expected-map FIFO and one in ``run_cut``.

That leaves 48.9 - 8 = 40 cycles, so 40 inactive records. At a row end there is more room. Once both lanes have given
their last crossings of row y, the fill may finish that row, and ``run_cut`` has the expected-map FIFO, the groups of
the crossings still in the sorter (about 22 with one crossing per group) and the 16 beats of waiting room, 16 + 22 + 16
= 54 beats or 77 cycles, about 69 records after the pipeline. A band start that arrives after the last band has ended
gives the mid-row case, because the lanes join the band only then. After a row on which a lane gave no crossing, the
lane starts its next row while the fill still has the whole of that row ahead of it, so it reads up to its first
crossing a full row ahead of the fill, and the interface leaves those reads out of the count. The plan sets K = 32
inactive records (ACE interface, Edge records), which keeps 8 cycles, about 5 beats, for the phase of the pixel clock
and the lane's row start.

The inactive count was swept in the testbench on the RTL at the real clocks (clk_core 8.695 ns, clk_pix 12.5 ns,
beats back to back at the sensor's rate), with the two patterns of the inactive case and five or six pixel-clock
phases for each count. The RTL was that of the opening-first sorter, before the Restart change of ``pkt_rx``, which
leaves the stepper and the fill as they are.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Estimate (records)
     - Largest count without a lost beat
     - Smallest count with a lost beat
   * - Row end: 64 crossings, one per group in groups 448 to 511, before the inactive records
     - 69
     - 76 (all phases)
     - 78 (all phases)
   * - Mid-row: bank 1 holds 24 crossings beyond bank 0's frontier, bank 0 gives one crossing per group before the
       inactive records
     - 40
     - 50 (all phases)
     - 51 (three of six phases), 52 (all)

The estimates are below the measured limits by about ten records, so the pipeline and the lead are counted
conservatively above. K = 32 keeps 18 records of margin on the mid-row pattern, which covers patterns that were
not built. The inactive case holds both patterns at exactly K and must pass, and the inactive_over case holds the
row-end pattern with 224 records per lane and must lose beats.

The sweep ran with a pixel FIFO of 16 words and has not been repeated with 8. The waiting room that it measured is the
same 16 beats or more, since 8 group FIFO words took the place of the 8 beats (Depth).

**Fill.** ``span_fill`` spends one cycle on a group with one to four crossings, one cycle on two empty groups in a
row, and one cycle on an empty group whose neighbour holds a crossing. Crossings reach it at two per cycle at most,
because both the stepper (one record per lane per cycle) and the sorter's retirement deliver two. It can run ahead of
``run_cut`` by the 16 groups of the expected-map FIFO (L = 16). On top of that it can use the crossings already waiting
in the sorter (P). Mid-row P is up to SORT_SLOTS = 24, and at the start of a row it is 12, because crossings of the
next row may take only half the slots. A stretch of D groups holding C crossings keeps ``run_cut`` fed when

   C <= 2 (D + L) + P

For groups of four crossings (C = 4D) this gives D <= L + P/2, which is 28 groups mid-row and 22 groups at the start
of a row. The plan reads the requirement's condition, no more crossings pending than the sorter has slots, as exactly this
bound. Behind a dense stretch the fill regains one group of lead per cycle on pairs of empty groups, and three on
four empty groups.

Beyond the bound ``run_cut`` waits for the fill, and at the core's rate a group arrives every cycle, so the lost
cycles must be made up later in the row. A row lit over 128 one-pixel openings at a 2-pixel pitch waits about 80
cycles over its 32 dense groups. Each map word therefore carries a flag for a group that holds no crossing, whose
pixels all take pixel 7 of the word before, and behind the stretch ``run_cut`` takes two groups in one cycle wherever
the second adds no run boundary (Two groups a cycle). A lit row then takes 512 cycles, whether it is lit from end to
end or lit behind the stretch in 16-pixel runs at a 32-pixel pitch, whose groups are in turn partly lit, fully lit,
partly lit and unlit. A dense stretch at a row's end delays that row's count by about 86 cycles, which the next row
makes up.

Where the groups behind the stretch are partly lit two in a row, they make no pairs and go one a cycle, and where
their runs are ADDs of two port cycles closer than two groups apart the port holds ``run_cut`` back further. Behind
128 one-pixel openings, 127 runs of 4 pixels at a 12-pixel pitch wait about 80 cycles for the fill and 42 for the port,
and 5 pixels at a 10-pixel pitch 84 to 92 and 75. At two groups a cycle the first row's 286 unlit tail groups then
fit with no cycle to spare, and the second row's 320 take it to 519 cycles, so ``run_cut`` takes an unlit stretch
four groups a cycle,
and ``span_fill`` draws four empty groups a cycle to stay ahead of it (Four unlit groups a cycle). The groups that
arrive during the waits must also fit in the group FIFO, up to about 100 partly lit groups, which double words hold
two to a word (Group FIFO). Rows whose runs need the port for more than what the wait leaves of the row still fall
behind, as with 225 runs of 8 pixels at a 16-pixel pitch, whose ADDs take 450 port cycles in every row after the
first. ACE interface, Pixel path gives the rule, and its model holds it.

.. list-table:: Fill cycles for rows of 128 openings
   :header-rows: 1

   * - Row
     - Groups with crossings
     - Fill cycles
     - run_cut waits
   * - 128 apertures of 16 pixels, each crossing alone in its group and every other group empty
     - 256 of one crossing
     - 256 + 256 = 512
     - 0, the fill keeps pace exactly
   * - 16 clusters of eight 4-pixel apertures with sub-pixel webs (3, 4, 4, 4, 1 crossings over 5 groups), 27
       empty groups apart
     - 80
     - 16 x (5 + 14) = 304
     - 0, each cluster uses 6 of the waiting crossings
   * - Worst legal row: two stretches of 58 abutting 4-pixel apertures with webs (3, 4, ..., 4, 1 crossings over 30
       groups), at least 28 empty groups apart, not at the row start, and 12 lone apertures elsewhere
     - 84
     - 46 + 14 + 46 + 24 + 218 = 348
     - 0, each stretch takes (116 - 24) / 2 = 46 cycles for 30 groups and uses all 16 groups of lead
   * - 128 abutting 4-pixel apertures in one stretch of 65 groups
     - 65
     - above the bound
     - 35 cycles, needs 94 waiting crossings where the sorter holds 24

The last row breaks the bound and is outside the throughput target. At the sensor's rate it still keeps up, because
the stretch takes (256 - 24) / 2 = 116 cycles, in which the sensor delivers 116 / 1.4375 = 81 beats, fewer than the
65 + 16 groups that the fill has ready.

**Labeler.** ``run_label`` takes at most one step per cycle. A step passes the head run of the row above, finishes
the current record, or both, so a row of R runs under a row of R' runs takes at most R + R' steps, plus the cycles
in which the command register is full. A step that joins two labels sends one MERGE.

While no record waits for it, ``run_label`` also passes the row-above runs that end before ``run_cut``'s scan
position, which ``run_cut`` gives as the open run's start, or else the first pixel of the oldest group in its cut
stages. A run far to the right of the runs above it therefore finds them passed when it arrives, and the row end
that closes their blobs does not wait for a walk over them after the row update.

Open records let the labeler work on the runs of the row above while a run is still growing. Without them, a run
that ends at x = 4,095 under 254 teeth of the row above would leave 254 joins for the row end, and a lone result of
that row would leave about 275 cycles after the row update. For an open record that ends at pixel g, a head run that
ends before the run's start is passed as usual, and a head run that starts at or before g joins the run. It is passed
only when it ends at or before g, so a head run that reaches past g stays for the run's later records and for the
next run. A run in a row that already holds 256 runs takes no label and makes no join in any of its records, because
the count changes only when a run is written.

Open records cost no throughput, for two reasons. ``run_cut`` writes one only while its run queue is empty, so it
never delays a run behind it. ``run_label`` keeps an open record in its input buffer until the next record of the run
arrives, and replaces it with that record in the same cycle, because the later record covers more of the run. An
open record therefore takes no step of its own and never holds run_ready low. A first version popped each open record
in a step of its own. Under 254 teeth (wide_run_teeth) the labeler then took 1.5 cycles a group and throttled
``run_cut`` to one record in two cycles, which left the lone result at 25 and 26 cycles.

Open records reach the labeler one group apart, at most one a cycle, and a join takes one step, so the labeler has
joined the runs under a group before the record of the next group arrives. What is left for the last record is the
join of a row-above run in the last group or two, and in a row of at most 0.7 runs and joins a group there is at
most one row-above run in any two groups. That is the one join that a short last run could also make in release 1.0, and it uses the spare cycle of
the row end (Result latency).

The features of a run are known only at its last record. The first join of an open record therefore sends an ADD
with zero features, which loads the label's record into ``blob_acc``, and the last record sends the ADD with the
features in a step that sends nothing else. That step is a step on a row-above run that already carries the run's
label, whether it passes that run or ends the run on it, or the run's end with no row-above run left under it. It is
an extra step only when every step of the last record joins. The open records have then taken at least one step off
the last record, so a run's last record never takes more steps than the whole run took without open records.

The walk can still fall behind ``run_cut``, which takes up to two groups a cycle where the labeler passes or joins
one row-above run a cycle. Teeth at two a group under an unlit row, or four joins a group under one wide run, leave
most of that work for the row end. That costs no throughput while the group FIFO covers it, and the sts_row update
waits for it (Row update), so no lone result pays for it.

**Row update.** sts_row counts a row once its work is done, not when ``run_cut`` takes its last group, so the lone
result's 24 cycles start from a point after which every input leaves the same path.

- ``run_label`` applies the row end when the end-of-row record reaches the head of its input buffer, after every run
  of the row has taken its steps, and with no run or find read in flight.
- At that cycle the commands ahead of the row end are the one in the command register and those that ``blob_acc``
  holds (``cmd_count``, queued or in work). ``run_label`` keeps their count and takes one off each time ``blob_acc``
  finishes its oldest command (``cmd_done``), which it does in order. When the count is zero, a registered
  ``row_done`` tells ``regs`` to add one to sts_row.
- The next row end waits while a count is running, so rows are counted one at a time and in order. A row takes at
  least 128 cycles through ``run_cut``, and five commands should finish within a few tens of cycles, so we expect
  this wait to cost nothing. No run has measured how often it comes.
- Either reset clears the count, so a row whose end was not yet counted when a pixel reset arrives is not counted.

A blob that the row end closes has its last run in the row above, so no command behind the row end names it, and
once the count is zero none ahead of it does either. Its read then waits for nothing but the port's current cycle
(Result latency). The count costs 5 flops (a pending bit, a 3-bit count and ``row_done``) and a 3-bit add.

**Feature port.** The two feature memories are one 128-bit port with one access per cycle. ``blob_acc`` holds one
record in registers and writes back the record that it replaces. The held record is always the current run's label,
because the first command of a run names it and each join names it as winner or loser. A MERGE with neither record
held therefore never arrives, and no command costs more than two port cycles.

.. list-table:: Port cycles per command
   :header-rows: 1

   * - Command
     - Port cycles
   * - NEW
     - 1, the write-back of its record
   * - ADD to the held record
     - 0
   * - ADD to another record
     - 2, its read and its write-back
   * - MERGE into the held record
     - 1, the loser's read (the loser is never written back)
   * - MERGE of the held record into another
     - 2, the winner's read and its write-back
   * - Close (``blob_match``)
     - 1, the read

With R runs, U joins and K closes in a row, 512 cycles per row hold while

   2R + 2U + K <= 512

A row of 128 runs uses 256 cycles, half of the port, and leaves 256 cycles for joins and closes. Without joins or
closes the bound is 256 runs, which is also the capacity of a row-run half.

The bound also holds inside a row, as long as the groups that wait for the port have somewhere to wait. At the
sensor's rate a group arrives every 1.4375 core cycles. Pads of 4 pixels at an 8-pixel pitch in consecutive rows
give one run a group, each an ADD to the label of the pad above, which ``blob_acc`` does not hold, so the port needs
2 cycles a group. Over 128 groups that is 256 port cycles against 184 cycles of arrival. ``run_cut`` takes the groups
in order, so every group that arrives while such a stretch is paid off waits as well, most of them unlit. At a pitch
of P pixels the peak is about 160 - 16P groups (128 at 2 pixels, 32 at 8). Release 1.1 held the wait in the 16-word
pixel FIFO and the 16-record run queue, about 46 port cycles, and kept up only with openings 16 pixels apart or more
(the 0.7-a-group rule of that release). pads_close lost 161 beats there.

**Group FIFO.** ``group_fifo`` holds the backlog in clk_core between the pixel FIFO's read side and ``run_cut``, in its
narrowest form. It takes a word from the pixel FIFO every cycle while it has room and thresholds it on the way in, so
a group is 12 bits: the row flags (lost, sof, row start) and the eight lit bits. A stored word is 17 bits, so that
it can hold two groups (double words below). A stretch of up to 256 unlit groups
without flags is one word holding its count, because an unlit group that arrives behind such a word in storage is
added to its count. The words waiting are then the lit groups that are not yet paid, plus one for each stretch of
unlit groups between them, which is about the runs waiting of the table below rather than the groups. A row start is
compared with THRESHOLD and latches it for the rest of its row, so THRESHOLD is applied when a group enters the FIFO
(ACE interface, Registers).

- The head is a register that ``run_cut`` reads as its word. A word that finds the storage empty goes straight to the
  head, so ``run_cut`` sees a beat in the same cycle after its pop from the pixel FIFO as in release 1.1.
- The newest stored word waits in a tail register, and unlit or fully lit groups merge there, unless the tail moves
  to the head in that cycle. The head is never merged into, so a stretch that starts in the head takes a second word.
- A tail of one group without flags also takes the group after it as a pair word when the second adds no run
  boundary (Two groups a cycle): a partly lit group takes an unlit group, or a fully lit one behind its lit pixel 7,
  and a fully lit group that is a word of its own takes an unlit group. A pair word sets the lost bit beside the run
  bit, which no count word does, and keeps the first group's lit bits with the second group's kind in the row-start
  bit, so it needs no bit of its own. When ``run_cut`` takes only its first group, the second stays in the head as a
  count word of one group.
- A partly lit group without flags that makes no pair word with such a tail makes a double word with it, which sets
  the double bit and holds both groups' lit bits. The head keeps a double word's second group in a register of its
  own, so ``run_cut`` sees a group word and takes a double one group a cycle. A double word in the tail splits when
  the group after it would make a pair word with its second group: the first group is stored alone and the second
  makes the pair, so a double never costs a pair take. Behind a dense stretch the groups that arrive during the
  fill's wait are mostly partly lit, and double words hold them in half the words.
- Every pop from the pixel FIFO copies the tail into the free slot at the write index, and the slot is kept only when
  a new word follows, so the 58 slots hold only finished words. Storage is in clock-gated flops, one gate a slot, as
  in the pixel FIFO, and each gate's enable is the pop and the write index alone, never the THRESHOLD compare or the
  merge decision. A pixel reset clears the FIFO with the rest of the core's pixel path.
- ``run_cut``'s pop comes late, at the end of its room test, so the next count, write index, tail merge, head and
  head flag are each formed for a head that is done and for one that stays, and the pop selects one in front of the
  registers.

**Two groups a cycle.** ``run_cut`` takes one group a cycle. At the sensor's rate that leaves 224 cycles a row to
pay for dense stretches, but at the core's own rate, with a group every cycle, a row whose groups cost two port cycles
each can never get the cycles back (128 x 2 + 384 = 640 cycles at an 8-pixel pitch), and neither can a row that
waits for the fill (Fill). When the head holds two groups or more and the expected-map FIFO holds two words,
``run_cut`` therefore takes two groups in one cycle, as ``span_fill`` emits two empty map groups in one cycle, where
the second group adds no run boundary:

- An unlit second group ends any run on pixel 7 of the first, needs no map data and writes no record beyond a row's
  end entry.
- A fully lit second group behind a lit pixel 7 carries that pixel's run on. It is taken only when its map word is
  flagged, so that each of its pixels has the aperture of pixel 7.

The pair passes down the pipeline as the first group with the first group's number, and both map words are popped.
Behind a fully lit second group, pixel 7 stands for nine pixels: a run that ends there ends on the second group's
pixel 7, and it counts nine overlap pixels where pixel 7 has an aperture. The group FIFO shows the second group's
kind beside the head, and the take register keeps one bit for each kind of pair. Every other second group goes
alone: a partly lit one, a fully lit one behind an unlit pixel 7 (its run starts on its pixel 0), a fully lit one
that holds a crossing, and one with a row flag. At the core's rate a row of 128 openings then takes 128 x 2 +
384 / 2 = 448 cycles at an 8-pixel pitch, 64 x 4 + 448 / 2 = 480 at 4 and 32 x 8 + 480 / 2 = 496 at 2.

**Four unlit groups a cycle.** Behind a dense stretch whose groups are partly lit two in a row, the wait for the fill
and for the port leaves too few cycles for the row's unlit tail at two groups a cycle (Fill). When the head is an
unlit run word with four groups or more left and the expected-map FIFO holds four words, ``run_cut`` takes four
groups in one cycle, as one unlit group with the first group's number. Unlit groups need no map data, so the test
waits for no map flag, and all four map words are popped. A take of four ends the row when it holds beat 511, with
the row end's record as an unlit pair's is. ``span_fill`` draws four groups in one cycle when none of them holds a
crossing, which it tells from the retire queue's first entry and from the lane frontiers, the sorter's head and the
retire port being beyond the fourth group, as for a pair. The three later words are written with the aperture that
the first leaves, and all four are flagged as holding no crossing when they do. An unlit row of 512 groups then takes
the row start, 127 takes of four, a pair and the last group, 130 cycles.

**Run queue.** With the backlog waiting upstream, the run queue only has to cover the records of one group and the
pipeline, so it holds 8 records in four banks of two, taken while the records reserved and the taken group's own
stay within 8 (an unlit group other than a row's last is taken with the queue full). The open record of the group in
the cut stage is reserved too, because with 8 records a row end behind a stalled output could otherwise write nine.
The taken group's record count is held with the take register, and the free records are counted from registers, so
the room test waits only for the count of the word in front.

**Rate rule.** ACE interface, Pixel path states what the design holds as a model of the pixel path that a test can run:
groups arrive 1.4375 cycles apart (1 at the core's rate), the fill draws the map as ``span_fill`` does, ``run_cut``
takes a group a cycle, a pair of one word once the fill has passed both, or four groups of an unlit stretch once the
fill has passed them, the labeler takes a step for each run and
join, and for each row-above run that it passes as ``run_cut`` passes its end, and the port takes 2 cycles for an ADD or MERGE
to a record that is not held, 1 for a NEW and 1 for each read of a closed blob's record, each 4 cycles after the port
took the one before, with at most 8 records between ``run_cut`` and the port. The core keeps up while the words waiting
never exceed the limits below, and at the core's rate it takes 512 cycles a row over consecutive rows. The pixel FIFO's
8 words are not counted, because the inactive-record rule above needs them for a fill stall. The model is part of the
reference model (model/ace_model.py), and every case of the testbench is written against it.

**Depth.** The depth was set by a sweep in the testbench on the RTL (clk_core 8.695 ns, beats back to back at 12.5 ns
for the sensor's rate or at the core's period for the core's rate), with the pitch cases (128 openings of P/2
pixels, at least one, in consecutive rows across a frame start), pads_close and the directed cases, each at six
phases of clk_pix. A cell gives the peak words (stored words and the head), then the beats lost. The run queue held 8
records in every column.

.. list-table:: Peak words in the group FIFO and beats lost, by depth
   :header-rows: 1

   * - Case
     - Sensor's rate, 40 words
     - Sensor's rate, 64 words
     - Core's rate, 48 words
     - Core's rate, 56 words
     - Core's rate, 64 words
   * - pitch_2
     - 26, none
     - 26, none
     - 27, none
     - 27, none
     - 27, none
   * - pitch_3
     - 33, none
     - 33, none
     - 37, none
     - 37, none
     - 37, none
   * - pitch_4
     - 38, none
     - 38, none
     - 45, none
     - 45, none
     - 45, none
   * - pitch_5
     - 41, none
     - 41, none
     - 49, 93 lost
     - 51, none
     - 51, none
   * - pitch_6
     - 41, none
     - 42, none
     - 49, 197 lost
     - 55, none
     - 55, none
   * - pitch_8
     - 33, none
     - 33, none
     - 49, 174 lost
     - 57, none
     - 58, none
   * - pitch_10
     - 16, none
     - 16, none
     - 49, 25 lost
     - 56, none
     - 56, none
   * - pitch_12
     - 1, none
     - 1, none
     - 44, none
     - 44, none
     - 44, none
   * - pitch_16
     - 1, none
     - 1, none
     - 1, none
     - 1, none
     - 1, none
   * - pads_close
     - 27, none
     - 27, none
     - 49, 349 lost
     - 56, none
     - 56, none

At 56 words the 8-pixel case filled the FIFO and kept up only because the pixel FIFO took the rest, and with the
openings moved 5 to 7 pixels off the row end it lost 10 beats a pass. At 64 words the same offsets at 5 to 12 pixels
kept up at both rates (peak 60 of 65 words at 8 pixels and the core's rate), so the depth was set at 64 words of 12
bits. At the sensor's rate alone 40 would do. A full FIFO also refuses an unlit group that would only merge into its tail, so the
pixel FIFO covers about 16 cycles and a depth one word short loses beats. Where nothing was lost every case ended with
sts_err 0x00 and exact results. Without the pair take the directed drain_race case took 513 to 547 cycles a row at the
core's rate.

Run depth-01 measured the same cases again on the head, with blob_match's reads of closed blobs each 4 cycles after the
one before, the pair take and the labeler's row-above limit, at six phases of clk_pix for each of two seeds, against the
model. At the core's rate the cases were written with the core's rate in their flags, so that the testbench bounds the
sts_row delay on the rows that the model at that rate leaves with no words waiting before their last beat. No beat was
lost, every case ended with sts_err 0x00 and exact results, and the group FIFO's peaks were the same at every phase but
one (pitch_6 at the sensor's rate, 37 or 38 words). Every nine-row pitch case took 9 x 512 cycles at the core's rate
from its first beat to its last sts_row update, plus 7 cycles (8 at 8 pixels and 11 at 10, where the last row ends
inside a backlog). Single rows take 314 to 652 cycles between updates, because a frame's first row pays NEWs of one port
cycle and the next row ADDs of two, and the group FIFO carries the difference.

.. list-table:: Peak words waiting in the model and in the RTL (run depth-01)
   :header-rows: 1

   * - Case
     - Core's rate, model
     - Core's rate, group FIFO
     - Core's rate, both FIFOs
     - Sensor's rate, model
     - Sensor's rate, group FIFO
   * - pitch_2
     - 30
     - 29
     - 33
     - 27
     - 25
   * - pitch_3
     - 40
     - 38
     - 42
     - 35
     - 32
   * - pitch_4
     - 50
     - 46
     - 50
     - 40
     - 37
   * - pitch_5
     - 58
     - 54
     - 58
     - 42
     - 39
   * - pitch_6
     - 64
     - 60
     - 64
     - 41
     - 38
   * - pitch_8
     - 72
     - 65
     - 69
     - 31
     - 26
   * - pitch_10
     - 74
     - 65
     - 72
     - 11
     - 5
   * - pitch_12
     - 69
     - 59
     - 63
     - 1
     - 2
   * - pitch_16
     - 21
     - 15
     - 19
     - 1
     - 1
   * - pads_close
     - 59
     - 56
     - 60
     - 31
     - 27

Run depth-02 measured the 64 words of 12 bits with the row end hold and the read order below, at three phases of
clk_pix for each of two seeds. At the core's rate the model counted 1 to 23 words more than the RTL's group FIFO in the
pitch cases, pads_close and 504 frame-start inputs, whose group FIFO held at most 63 words (67 with the pixel FIFO).

Rows lit over 128 one-pixel openings at a 2-pixel pitch and partly lit behind them then needed 66 to 117 words at the
core's rate, in a copy of the RTL whose group FIFO could not fill (run stretch-01): the groups that arrive during the
fill's wait of about 80 cycles, and the port's wait of up to 75 cycles where the runs behind the stretch are ADDs
closer than two groups apart, took a word each. With double words and the four-group take they need at most 51 words
with the head (5_10_0), 50 in 5_10_400, 49 in 10_20 and 48 in 4_12. The depth is therefore 51 words of 17 bits and the
head. At 50 words the sts_row delay of 5_10_0 grew by 2 cycles a row, since each group refused by a full FIFO stays in
the pixel FIFO, which is popped at most one beat a cycle and never drains at the core's rate. A double word only ever
joins two words into one, so no input needs more words than with 12-bit words at the same timing. The model counts up
to 61 words over the stretch rows (10_20_28 and keep_up_0), which is the core's limit (ACE interface, Pixel path), and
at most 39 over the pitch cases and the pads rows at the core's rate. The sensor's limit, 28 words, is the most that
inactive_peak reaches before its labels run out, where the RTL holds 26.

Run pixdepth-01 moved the pixel path's backlog out of the pixel FIFO, whose 67-bit beats cost about four times a
17-bit group FIFO word. At the core's rate the pixel FIFO is popped at most a beat a cycle, so it never gives back a
beat that the group FIFO once refused, and its depth beyond the crossing's only held such beats. The pixel FIFO now
holds the 8 beats that the crossing needs (Clocks and modes), and the group FIFO 59 words and the head. Each of the 8
beats removed held one group, and each of the 8 words added holds at least one, while a group that the group FIFO
takes sooner can only join a word that it would otherwise have started. No input therefore loses a beat that it kept
before, and the words that the RTL needs are those measured above. The bench, make stretch-rows, make lone-latency and
make label-release pass on it, and in pix_fifo_tb the write side counts at most 6 of the 8 beats with clk_pix at the
core's period (18 phases) and 4 at the sensor's rate.

A read of a closed blob goes first only while no other closed blob's record is in work. ``blob_match`` flags a
record in work from the feature word until the record leaves, 8 cycles after the port took its read with res_ready
high. A read behind such a record is granted only while the command at ``blob_acc``'s issue stage is not an ADD or
MERGE, and it holds off NEWs alone. Behind a closing row end the reads then take one port cycle in nine from the next
row's ADDs, where going first they took one in five, and a lone close has no record in work and goes first. The kind of
the command at the issue stage is registered ahead, in one flop, so the grant waits for no queue select. The model
lets every read go first, so it counts more than the RTL holds where those reads meet a row of ADDs. The frame-start
pads of Label overflow at a pitch of 9 pixels from pixel 0 reach 73 words in the model, and in run frame-start-01 the
group FIFO held at most 62, 61 and 63 words with pads of 4, 5 and 8 pixels (66, 65 and 67 with the pixel FIFO), with
no beat lost at the core's rate. Over 504 such inputs (pitches of 2 to 15 pixels, pads of 1 to 8 pixels narrower than
the pitch, from pixels 0, 13, 45, 150, 301 and 600, three phases each) no beat was lost and the group FIFO held at most
63 words. Against reads that always go first, 13 of them hold 1 to 4 words more (at most 56 words, at pitches of 13
and 15 pixels) and the rest as many or up to 15 fewer. These figures are of 12-bit words. With double words the four
frame-start cases of the sign-off bench keep up, frame_start_core_9 with at most 36 words, and the sweep over 504
inputs has not been run again.

The lone result's 24 cycles (Result latency) are counted from the sts_row update, which comes once the row's work is
done (Row update). Groups still in the group FIFO at that moment belong to later rows, and the records of the row
itself have all been stepped, so the depth has no bearing on that bound.

**Ways to hold closer pitches.** Before the group FIFO we compared four ways on rows of 128 openings of P/2 pixels at a
pitch of P = 8, 4 and 2 pixels, in the same columns in consecutive rows. Every run after the first row is then one labeler step and
one ADD to a record that is not held. The first row's runs are NEWs of one port cycle, so the later rows are the
worse. The openings span 16P groups, which arrive in 23P core cycles at the sensor's rate. Against that a row needs:

- 256 feature-port cycles, two for each ADD, or 128 with a port that takes such an ADD in one cycle
- 128 labeler steps and 128 run records from ``run_cut``, both at one a cycle

The backlog is what a stage needs less the cycles in which the groups arrive. The runs waiting at its peak are those
that have arrived less those that the slowest stage has finished, 128 - 23P / 2 with a two-cycle ADD and 128 - 23P,
where that is positive, with a one-cycle ADD.

.. list-table:: Backlog of a row of 128 openings in consecutive rows
   :header-rows: 1

   * - Pitch (opening)
     - Groups
     - Arrival (cycles)
     - Port backlog, ADD in 2 cycles
     - Runs waiting
     - Port backlog, ADD in 1 cycle
     - Labeler backlog (steps)
     - Runs waiting
   * - 8 pixels (4)
     - 128
     - 184
     - 72
     - 36
     - none
     - none
     - 0
   * - 4 pixels (2)
     - 64
     - 92
     - 164
     - 82
     - 36
     - 36
     - 36
   * - 2 pixels (1)
     - 32
     - 46
     - 210
     - 105
     - 82
     - 82
     - 82

The pixel FIFO, the run queue and the stages between them absorb B = 46 port cycles at the 8-pixel pitch, or 23 runs
at two cycles each. We credit those 23 runs at every pitch. That is conservative at 4 and 2 pixels, where each pixel
FIFO word carries two or four runs. Each way must store the rest, rounded up to what its structure takes and with no
other margin.

- Longer pixel FIFO. A 67-bit word holds one group, so the 13, 59 and 82 runs beyond the credit are 13, 30 and 21
  words. The Gray-coded pointers take a power of two, so the FIFO grows to 32 or 64 words.
- Longer run queue. A record is 60 bits and the queue has four banks, so 13, 59 and 82 records make a queue of 32,
  76 or 100.
- Write-combining ADD queue in ``blob_acc``, in place of its four-entry command queue. An entry holds a label and a
  feature delta (area, x and y sums, overlap, two apertures, the third and mark bits), 106 bits, and drains in the
  row's spare port cycles at two cycles each. Here it combines nothing, because every ADD of a row names another
  label. It therefore stores as many runs as a longer queue, at 106 bits a run instead of 60 or 67. The labeler
  still takes one step a run, so at 4 and 2 pixels the runs that it cannot take yet (36 and 82 at the peak) wait in
  front of it, 13 and 59 beyond the credit, in 16 more run records or 16 more pixel FIFO words. The queue holds the
  rest of the runs waiting, 13, 46 and 23 entries. The close of a blob must also read its record with any pending
  delta merged in, which needs a label compare on every entry, or a lone result waits behind up to 48 entries at
  two cycles each against its 24 cycles.
- Two-port feature memory. Four RM_IHPSG13_2P_256x32 (702.83 x 136.97 um) replace the two single-port 256x64
  macros. Port A reads a record while port B writes back the one it replaces, so an ADD to a record that is not
  held takes one cycle, and at the 8-pixel pitch nothing waits. At 4 and 2 pixels the labeler's step rate binds,
  and 13 and 59 runs beyond the credit wait in front of it, in 16 more run records or, cheaper at the 2-pixel
  pitch, 16 more pixel FIFO words. The macros add 385,067 - 186,361 = 198,705 um2. They do not fit the south row,
  whose 1,988.9 um of macros would become 419.95 + 4 x 702.83 = 3,231 um in a core 2,632.32 um wide, so a second
  macro row takes about 180 um of the middle band. Macros, grid, clock tree and placement are frozen for both ECOs,
  so this way means a new floorplan, a new base and both ECOs taken again on it. Banks of single-port macros cost
  more and keep the two-cycle case. The kit has no 128-word macro 64 bits wide, eight RM_IHPSG13_1P_64x64 add
  217,552 um2, and a read and a write-back that meet in one bank still take two cycles.

The labeler's own step rate is no way on these memories. Four runs a group at the 2-pixel pitch need 2.8 steps a
cycle, and a labeler of three steps a cycle would need three row-above finds and three run writes a cycle, where the
equivalence memory has one read port and the row-run memory one write port, and three ADDs a cycle at the feature
port. Every way above therefore stores the labeler's input backlog instead.

Area counts 63.5 um2 a flop, the mean of route-12's 10,556 scan flops (670,637 um2), and an estimate of 1.2 times
that for the logic around each stored bit (write enables, read multiplexers, pointers and compares), so 139.7 um2 a
stored bit. For plain storage the estimate is on the high side: ``pix_fifo`` in route-06 holds 1,072 bits in 98,371
um2, pointers and synchronizers included, about 92 um2 a bit. One point of utilization is 55,323 um2 of the
5,532,294 um2 core.

.. list-table:: Storage and area to hold 128 openings at closer pitches (estimates, except where measured)
   :header-rows: 1

   * - Way
     - Pitch
     - Backlog
     - Storage added
     - Flops
     - Area (um2)
     - Points
   * - Longer pixel FIFO
     - 8
     - 72 port cycles, 36 runs
     - 16 words of 67 bits (32 in all)
     - 1,072
     - 149,758
     - 2.71
   * -
     - 4
     - 164 port cycles, 82 runs
     - 48 words (64 in all)
     - 3,216
     - 449,275
     - 8.12
   * -
     - 2
     - 210 port cycles, 105 runs
     - 48 words (64 in all)
     - 3,216
     - 449,275
     - 8.12
   * - Longer run queue
     - 8
     - 72 port cycles, 36 runs
     - 16 records of 60 bits (32 in all)
     - 960
     - 134,112
     - 2.42
   * -
     - 4
     - 164 port cycles, 82 runs
     - 60 records (76 in all)
     - 3,600
     - 502,920
     - 9.09
   * -
     - 2
     - 210 port cycles, 105 runs
     - 84 records (100 in all)
     - 5,040
     - 704,088
     - 12.73
   * - Write-combining ADD queue
     - 8
     - 72 port cycles, 36 runs
     - 16 entries of 106 bits
     - 1,696
     - 236,931
     - 4.28
   * -
     - 4
     - 164 port cycles and 36 steps, 82 runs
     - 48 entries and 16 run records
     - 6,048
     - 844,906
     - 15.27
   * -
     - 2
     - 210 port cycles and 82 steps, 105 runs
     - 24 entries and 16 pixel FIFO words
     - 3,616
     - 505,155
     - 9.13
   * - Two-port feature memory
     - 8
     - none
     - four 2P 256x32 macros for two 1P 256x64
     - 0
     - 198,705 (macros)
     - 3.59
   * -
     - 4
     - 36 port cycles and 36 steps, 36 runs
     - the macros and 16 run records
     - 960
     - 332,817
     - 6.02
   * -
     - 2
     - 82 port cycles and 82 steps, 82 runs
     - the macros and 16 pixel FIFO words
     - 1,072
     - 348,463
     - 6.30
   * - Group FIFO, one word a group
     - 2 to 16
     - up to 135 groups at 2 pixels (about 167 - 16P), sensor's rate only
     - 128 words of 11 bits, less the 67-bit word stage of run_cut
     - 1,341
     - 123,372
     - 2.23
   * - Group FIFO of one word a group, two unlit groups a cycle
     - 2 to 16
     - about 128 groups at 8 pixels at the core's rate
     - 128 words of 11 bits and a pop of two from the map FIFO, less the word stage
     - 1,341
     - about 124,400
     - 2.25
   * - Group FIFO with count words, two unlit groups a cycle, run queue of 8 (built)
     - 2 to 16
     - 60 words at the core's rate, 42 at the sensor's (measured)
     - 64 words and a head of 12 bits, less 8 run records and the word stage
     - 233
     - -34,313 in synthesis (measured)
     - -0.62

The first four ways were counted before any of them was built, with 139.7 um2 a stored bit for the first
four ways. The room for them was what the area recovery left under 48% with both ECOs: area-06 measured 47.78% with
the ECO allowance, 0.22 points. Every one of those ways needs 2.4 points or more. The group FIFO rows count 92 um2 a
stored bit (``pix_fifo`` in route-06). A group FIFO of one word a group holds the sensor's rate only with 128 words,
because the unlit groups behind a dense stretch wait with it (the testbench sweep of its first version needed 128
words at 2 pixels), and keeping the core's rate as well needs the pair take on top. Count words make the unlit
groups nearly free, and the backlog then waits upstream, so the run queue shrinks from 16 records to 8 and the
67-bit word stage to the 12-bit head. That way is smaller than release 1.1 in synthesis (1,799,348 against
1,833,661 um2 of standard cells), and it is the one built. Placed, it is not smaller: in trial placements at the
release's thread count, utilization with the ECO allowance read 45.5% at 64 words and 45.3% at 48, against area-06's
45.2% at the same stage. Area-06 gained 2.58 points from there to its final database, and the tree of cts-01 is
about 0.12 points smaller, so the base is expected at about 47.9%, close to the specification's 48%. The release run
measures it.

The sorter
----------

The sorter holds SORT_SLOTS = 24 crossings. The plan allowed 24 to 48 after trial synthesis. The first full
synthesis at 32 slots gave 49,196 cells, about 39,000 without buffers, against the planned 32,000, so the plan took the
smallest accepted count, which saves about 1,450 cells and gives the sorter's compare path 0.35 ns more slack in the
unit estimate (+0.41 against +0.07 ns). The placed count still stands above the plan (see Main risks). Each
slot stores x, the closing bit, the aperture number and the row parity.

- **Key.** The key is {parity differs from the fill's row parity, x}, 13 bits. Crossings of the next row therefore sort
  behind the current row, and nothing is cleared at a row boundary.
- **Order at equal keys.** Each compare is a kept ``xsort_cmp``, the carry-out of slot_key + ~new_key + cin. With
  cin high the new crossing goes ahead of an equal key. The base drives cin from new_opening AND slot_closing, so a
  new crossing goes ahead of a slot when its key is lower, or equal with the new crossing opening and the slot
  closing. The pair compare applies the same rule between the two new crossings (lane 1 goes first when its key is
  lower, or equal with lane 1 opening and lane 0 closing). Two per slot compare against the two new crossings and one
  compares the new pair, 2 x 24 + 1 = 49 in all. Other equal keys keep their order of arrival.
- **Why the order is fixed.** A crossing at pixel x retires only when both lane frontiers are above x, and each bank
  is in sweep order, so both lanes have given every crossing at x before any of them retires. Every crossing at one
  pixel is then in the sorter together, openings ahead of closings, whichever lane stalled. The forced retirement of
  an overflow is the only exception, and it sets its error.
- **Insertion.** Both lanes insert while three or more slots are free. With two or fewer free, only the lane with the
  lower frontier inserts, so the lagging lane can always advance. A lane that has left the fill's row may fill at most
  half of the slots with next-row crossings.
- **Retirement.** The head retires up to two crossings per cycle when they belong to the fill's row and lie strictly
  below both lane frontiers. The head flags are registered, which adds one cycle of retire latency and keeps the
  frontier compare off the shift select.
- **Overflow.** When the sorter is full and its head cannot retire for 64 cycles, the head is retired anyway and the
  sticky sorter overflow error is set. A row can stall but never hang.

Every cycle the sorter compares both new crossings with every slot and moves each slot by zero, one or two places,
all within one core period, because the next pair's position depends on the result. The broadcast keys and neighbour
shifts are wire-bound and cannot be pipelined. The budget is one cycle at the slow corner, with at least 0.3 ns of
setup slack on the compare paths kept for ECO 1.

Result latency
--------------

A lone result with res_ready high must leave within 24 core cycles of the sts_row update for the row that closes its
blob (ACE interface, Results). The update comes once the row end is applied and ``blob_acc`` has finished every command
ahead of it (Row update), so from the row end on a lone close takes the same stages whatever the row held, and none of
them waits for the labeler or for a command of the closing blob. The budget counts those stages from the row end,
beside the cycles counted in a trace of the latency testbench run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Waits for
     - Budget (cycles)
     - RTL (cycles)
   * - Closure found and handed over
     - run_label
     - The row swap, which sends the lowest closing blob in its own cycle
     - 6
     - 2
   * - Feature record read
     - blob_acc, blob_match
     - The feature port, taken at once because write-backs wait in a victim register and the read goes ahead of
       queued commands, and the two-cycle read
     - 2
     - 2
   * - Aperture read and divisions
     - blob_match, div_radix16
     - Centroids load the feature word and take 4 quotient bits a cycle from the next cycle (cy has 20 quotient
       bits, 5 cycles). The aperture read takes 2 cycles, then the ratio takes 2 quotient bits from the overlap
       register, loaded from the same word, 4 bits in each of the next 3 cycles and its last 2 bits in the record's
       cycle
     - 11
     - 6
   * - Offsets and saturation
     - blob_match
     - The quotients; cy's last digit is added to a registered difference, and the ratio's last digit is formed,
       in the record's cycle
     - 1
     - 0 (in the divisions' last cycle)
   * - Both beats out
     - res_tx
     - Beat 0 passes the empty FIFO, then beat 1
     - 2
     - 2
   * - Total from the row end
     -
     -
     - 22
     - 12

The update comes two cycles after the row end at the earliest (``row_done`` and sts_row are registers), and later by
the port cycles of the commands ahead of the row end, at most five commands. The read does not wait for those
commands, so a lone result leaves at most 10 cycles after the update in the testbench. A victim write or a read
already under way when the close arrives can add a cycle or two. The workload prints the worst figure it sees as ``FIGURE result_latency``.

The row's own work no longer counts. A row end behind a dense stretch of runs, a last run that joins many runs of the
row above, runs in the last groups that touch no run of the row above, and merges of runs that end before unlit last
groups all delay the row end and with it the update, not the lone result. The cases of make lone-latency put each of
these shapes before a dot that closes alone. The table gives the dot's result in core cycles after the row update, on
the head before this change (with the row end hold and the row-above limit) and after it (run row-update-01).

.. list-table:: Lone results behind a row end's work (core cycles after the row update)
   :header-rows: 1

   * - Case, both rates
     - Before
     - After
   * - lone_join_end: one run over n one-pixel runs up to pixel 4,094 (n = 8 to 192)
     - 23
     - 10
   * - lone_group_end: four one-pixel runs in the last group beside runs of the row above
     - 26
     - 6
   * - lone_pair_end: one-pixel runs in the last two groups
     - 31
     - 6
   * - lone_merge_end: seven runs that end at pixel 4,070, each merging 32 blobs
     - 171
     - 6

Label overflow
--------------

A run that finds no free label, or that arrives when its row already holds 256 runs, is dropped and sets the label
overflow error. We mark every blob that has a run in the row of the dropped run, in the row above or in the row below
within the frame (ACE interface, Errors). The mark is decided without a pass over either row.

- A blob with a run in the row below is marked by that run's own command. Every NEW and ADD of a row after a row
  that dropped a run carries the mark into the feature record, and a MERGE carries it on. The first row of a frame
  sends no mark, since the row before it belongs to another frame.
- A blob that closes at the end of the row that dropped the run, or at the end of the next row, has its last run in
  the row above or in the row itself. The row swap gives that closing set one mark flag, ``blob_match`` ORs the flag
  of the close into the result, and a close that waits in the stored set keeps its flag in a 256-bit vector beside
  the stored set. At the end of a frame's first row the closing set is the last row of the frame before, so its flag
  comes from that row's drops alone.
- Every other blob with a run in one of the three rows goes on into the row below, and is marked there.

Release 1.0 marked only the blobs with a run over the span from the first to the last dropped run, in the row above
or below. It marked the row above in a second pass over that row at the row end, one MARK command for each blob, and
that broke the latency and throughput budgets in three ways (ACE design review, findings 19 to 23). The span itself
is known only at the row end, so marking it exactly during the row's own pass needs a tentative and a confirmed
label vector, both carried through every join, about 512 flops and two 256-way selects. The row rule needs 256 flops
and no cycles, and every blob that the span rule marks keeps its mark, because it has a run in the row above or the
row below.

A dropped run holds no label, and a blob that closes is freed when ``blob_match`` reads its feature record, so after
the rows that drop runs every label returns to the free pool while res_ready is high.

**Release rate.** The tightest case within the rules is a row end that closes 128 pads while the frame's last row
holds 128 more, followed by a frame whose first row starts 128 pads from pixel 0 (ACE interface, Result
back-pressure). The last row's blobs keep their labels to the end of the next frame's first row, so each new pad
needs one of the 128 labels that closed. At the core's rate a row takes 512 cycles, so the new frame's first run
comes about 512 cycles after the closing row end, and its k-th run needs a label about 512 + k cycles after it at
the earliest, because the labeler takes one step a cycle and a NEW one port cycle. With the k-th label back about
P x k cycles after the row end:

- P = 6 gives 6k > 512 + k from k = 103 on, so the last 25 pads find no label
- P = 4 has the 128th label back after 508 cycles against 639, about 130 cycles to spare
- P = 3 would have it back after 381 cycles, about 260 to spare

``blob_match`` frees a label every 4 cycles (P = 4), and 4 is also what the close path gives without a change to
``run_label``. A close that the row end cannot hand over at once waits in the stored set, and ``run_label`` issues
the next stored close only once the close port has taken the one before, three cycles ahead of the port, so stored
closes come at most every 4 cycles. ``blob_acc`` answers one feature read in 3 cycles at most. A matcher faster than
4 cycles would only speed the closes that the row end hands over in its own cycles. In the RTL the reads of the first
row end wait behind the 128 NEWs of the frame's last row, where a read right behind a NEW waits 2 cycles for the
write-backs, so 106 of the 128 reads fall in that row and 22 in the next frame's first row. At pitches of 2 to 15
pixels from pixel 0, 45 and 301 the free pool of that row runs empty for a moment, and no run is dropped.

SRAM timing
-----------

The read data of a macro arrives late in the cycle, and the address and write data must be held long after the
clock edge. Both come from the kit's Liberty tables, read at a clock slew of 0.15 ns, a data slew of 0.10 ns,
5 fF on the read data and 15 fF on the flop output that drives a macro pin. The spread is over rise and fall and over
the pins of a bus.

.. list-table:: Macro pins, slow corner (slow_1p08V_125C)
   :header-rows: 1

   * - Master
     - Clock to read data (ns)
     - Hold of write data (ns)
     - Hold of address (ns)
     - Hold of MEN and WEN (ns)
     - Setup of MEN and WEN (ns)
   * - 2P_512x32
     - 6.50 to 6.61
     - 0.93 to 1.00
     - 0.75 to 0.89
     - 0.42
     - 0.26 to 0.40
   * - 1P_512x64
     - 6.36 to 6.47
     - 0.89 to 1.01
     - 0.75 to 0.89
     - 0.42
     - 0.26 to 0.40
   * - 1P_256x64
     - 5.10 to 5.21
     - 0.89 to 1.01
     - 0.75 to 0.89
     - 0.42
     - 0.26 to 0.40
   * - 2P_256x16
     - 5.03 to 5.14
     - 0.71 to 0.78
     - 0.75 to 0.89
     - 0.42
     - 0.26 to 0.40

.. list-table:: Macro pins, fast corner (fast_1p32V_m55C)
   :header-rows: 1

   * - Master
     - Clock to read data (ns)
     - Hold of write data (ns)
     - Hold of address (ns)
   * - 2P_512x32
     - 2.39 to 2.43
     - 0.32 to 0.35
     - 0.32 to 0.38
   * - 1P_512x64
     - 2.35 to 2.39
     - 0.31 to 0.36
     - 0.32 to 0.38
   * - 1P_256x64
     - 1.89 to 1.92
     - 0.31 to 0.36
     - 0.32 to 0.38
   * - 2P_256x16
     - 1.86 to 1.89
     - 0.24 to 0.27
     - 0.32 to 0.38

The setup of address and write data is negative (about -0.6 to -0.9 ns at slow), so those pins have time to spare.
The flow turns the reset flops and the plain flops into sg13g2_sdfrbp_1 and sg13g2_sdfrbpq_1. The plan also lists
sg13g2_sdfbbp_1.

.. list-table:: Scan flops (clock slew 0.15 ns, data slew 0.08 ns, 15 fF)
   :header-rows: 1

   * - Cell
     - Clock to Q, slow (ns)
     - D setup, slow (ns)
     - Clock to Q, fast (ns)
     - D setup, fast (ns)
   * - sg13g2_sdfrbp_1
     - 0.39 to 0.42
     - 0.32 to 0.33
     - 0.18 to 0.20
     - 0.12 to 0.13
   * - sg13g2_sdfrbpq_1
     - 0.41 to 0.42
     - 0.31 to 0.32
     - 0.19
     - 0.12 to 0.13
   * - sg13g2_sdfbbp_1
     - 0.51 to 0.60
     - 0.21 to 0.24
     - 0.24 to 0.27
     - 0.08 to 0.09

**Read path.** At slow, with the 5% late derate on the macro, the 2P_512x32 read takes 1.05 x 6.61 = 6.94 ns. Against
the capture flop's setup of 0.33 ns and the setup uncertainty of 0.26 ns, that leaves
8.695 - 6.94 - 0.33 - 0.26 = 1.17 ns for wire and skew. The 1P_512x64 leaves 1.31 ns and the 256-word macros 2.63 ns.

**Hold at the macro inputs.** With the macros clocked like every other register, the worst pin at slow is the write
data of the 64-bit macros (1.01 ns). The launching flop's fastest clock to Q is 0.39 ns, or 0.37 ns with the early
derate, and the hold uncertainty is 0.05 ns. The slack is 0.37 - 1.01 - 0.05 = -0.69 ns at slow. At fast the worst
pin is the address (0.38 ns) and the slack is 0.95 x 0.18 - 0.38 - 0.05 = -0.26 ns. About 530 macro inputs would need
delay cells.

**Clock advance.** The macros' clock pins are therefore clocked ahead of the register tree by a, taken off the
tree above the register leaves. Only the branches below the common point see OCV. If the macro branch below that point
is about 0.3 ns (an estimate), the effective advance in a hold check is 0.95 (0.3 + a) - 1.05 x 0.3 = 0.95 a - 0.03.
Clearing the worst pin at slow needs 0.95 a - 0.03 >= 0.69, so a >= 0.76 ns. The plan takes a = 0.8 ns at slow.

- Slow: 0.95 x 0.8 - 0.03 = 0.73 ns effective, hold slack +0.04 ns on the write data of the 64-bit macros and
  +0.16 ns on the addresses.
- Fast: the advance is built of buffers, whose delay at fast is about 0.52 of slow (sg13g2_buf_8, 0.19 ns slow against
  0.10 ns fast at 60 fF), so it shrinks to about 0.42 ns. The effective advance is 0.95 x 0.42 - 0.10 x 0.16 = 0.38 ns,
  and the hold slack is 0.38 + 0.17 - 0.38 - 0.05 = +0.12 ns on the address.
- Read path: the same advance adds 0.73 ns at slow, so the 2P_512x32 read leaves 1.17 + 0.73 = 1.90 ns.
- Paths into the macros lose the advance. They keep 8.695 - 0.8 - 1.05 x 0.42 - 0.40 - 0.26 = 6.8 ns for logic and
  wire ahead of MEN and WEN at slow.

A larger advance would take the same amount from every path into the macros, and it has to fit inside the register
tree's insertion delay. The plan therefore takes the smallest round figure that clears the worst pin at both corners. The
clock tree script reports the advance at every macro clock pin, and each run record gives the slack on macro pins
at slow and fast.

Sign-off's own paths of area-06 replace the estimate above with a window (runs/cts-01.rst). The read path does not
bind at these placements (least slack 0.733 ns at slow, at a pin advanced 0.582 ns), setup into the macros allows
about 1.7 ns (least input setup slack 0.898 ns at 0.844 ns of advance), and hold without delay cells needs 1.06 to
1.13 ns at the 64-bit feature macros' write data, 1.01 ns at the run memory's write port and 0.36 to 0.78 ns at the
edge banks' write ports. No single advance clears every write pin, so 0.8 ns stays the tree's target, a pin below about
1.7 ns is accepted where sign-off's setup and hold pass at its macro, and the hold that the advance leaves is repaired
with delay cells (71 macro input pins in area-06). The 0.76 ns above is a figure for the 64-bit write data alone, not a minimum for every pin. Whatever hold remains after the advance is repaired with delay cells, which are counted in the cell
area and in the channel density. All figures in this section rest on the kit's Liberty tables at the slews and loads
named above, and are estimates until the first routed run.

Clock tree
----------

The tree is built after placement by the flow's clock tree stage (flow/cts.tcl). It drives 9,628 register clock
pins and 132 clock gates in clk_core, and 1,161 registers and 17 clock gates in clk_pix. The SRAM clock pins are
taken off the tree for the build and hung on it afterwards, ahead of the registers (SRAM timing).

**Leaves.** The fanout limit of 8 in the kit's Liberty, which sign-off applies to clock nets too, sets the leaf: at
most 8 registers, grouped within 100 um. Such a leaf is about 8 x 3 fF of clock pins and 40 to 60 fF of wire. An
sg13g2_buf_4 (14.5 um2) drives it at under 0.12 ns of slew at slow on placement parasitics, and an sg13g2_buf_8
(23.6 um2) takes the longer leaves. The bound of 0.12 ns comes from route-12, whose leaves were built to 0.11 ns at
this point and read 0.120 ns at slow after routing and 87.6 ps at typical in sign-off, against the specification's
150 ps. The builder gives every buffer the root buffer's size, sg13g2_buf_16 (45.4 um2), so the stage sizes each
buffer that drives only registers to the smaller of the two that meets the bound. Trunk and branch buffers keep
the builder's size, because the builder balanced the tree with their delays, and so do its latency buffers. The
builder also puts a leaf buffer at its branch point, which can stand hundreds of um from its registers and across a
macro, and it hangs the registers of a gate spread over a wide area on a few leaves. Where such a leaf net detours,
the placement estimate of its wire is far too low (area-02: 0.33 pF routed against 0.06 pF estimated), and every
register leaf that read over 0.15 ns at slow after routing in area-02 and area-04 spanned more than 300 um with its
driver. The registers of a leaf net that spans more than 300 um are therefore grouped, 8 at most and 60 um across,
each group behind a buffer of its own, so that the builder's buffer drives the long wire. The size also follows the
leaf's span: buf_4 up to 200 um and buf_8 up to 300 um, from the routed leaves of area-04 (runs/area-04.rst).
Moving the leaf buffers to their registers instead (area-03a, area-04) only moved the long wire up to the branch
net above, which detoured in turn. The group buffers must keep the builder's level, though. Hung under the
builder's buffer they put their registers one level below the balanced tree, and in area-06 those were the latest
of the tree once routed (runs/cts-01.rst). Where the builder's buffer is left driving group buffers only, it is
taken out and the group buffers hang on the net above, if that net stays within the fanout limit.

**Levels.** The builder splits each subtree's region in two until at most 8 sinks remain, so the number of levels
above a leaf is about log2 of the subtree's leaf count. The free register tree (about 3,100 registers) has 9 branch
levels, a gated subtree of 72 registers 4. A subtree whose count is just over a power of two times 8 ends with
leaves of 4 or 5 registers, which is why a leaf drives 4.9 registers on average rather than 8 (runs/area-01.rst).
Trunk buffers repeat every 400 um along each branch. The gates' subtrees are balanced against the free tree by the
builder's latency buffers, and each gate is then measured against the mean of all registers (flow/cts.tcl). The
builder's latency buffers follow its own estimate of a subtree, which left small gated subtrees late: in layout-01
span_fill's group gates were 0.54 ns after the register mean at the tree stage and launched into the map words
0.96 ns after those were clocked once routed (runs/skew-01.rst). A gate whose registers arrive more than 0.10 ns
late on average is therefore hung on the net above the buffer that drives it, one buffer at a time, as long as the
fanout limit holds and it ends no more than 0.10 ns early. The builder balances a gate's subtree only against the
tree that drives the gate, so a gate behind another gate gets no latency buffers of its own, and the 101 registers
behind u_run_cut's prep gate arrived 0.53 ns before the register mean. A gate whose registers arrive more than
0.15 ns early on average therefore gets buffers at its clock pin, outer gates first. A gate whose worst incoming
path is within 0.3 ns of failing and launched more than 0.10 ns after its registers are clocked gets up to four
buffers, while the paths out of its registers keep 0.2 ns more slack. The free tree gets no delay buffers at its
root: the two buf_16 that layout-01 put there delayed all 3,270 free registers by 0.2 ns, the aperture read
registers among them. On layout-01's placement these rules took the spread at slow from 0.89 to 0.61 ns at the
tree stage and from 1.31 to 1.00 ns at global route (runs/timing-05.rst).

**Hold.** Hold is repaired to zero after the tree, on placement parasitics, and again after routing on extracted
parasitics with a margin of 0.01 ns, under the 12 ps by which the flow's timer reads hold worse than sign-off's
(runs/correlation.rst). The routed repair sees what the wires change, so a margin at the tree stage only adds delay
cells.

Floorplan
---------

.. list-table:: Macro sizes from the kit's LEF
   :header-rows: 1

   * - Master
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 150,650
     - 5
     - 753,251
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 150,102
     - 1
     - 150,102
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 93,181
     - 2
     - 186,361
   * - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 419.95 x 136.97
     - 57,521
     - 1
     - 57,521
   * - Total
     -
     -
     - 9
     - 1,147,235

Every macro has its signal pins on Metal2 and Metal3 along its bottom edge and its supply pins (VDD!, VDDARRAY! and
VSS!) as vertical Metal4 stripes over its full height. It blocks Metal1 to Metal4.

**Outline.** Utilization is (cell area + macro area) / core area = 48% with both ECOs in. The outline was frozen
at RTL freeze from the routed area of route-02, the first run to reach a routed database (RTL of 73e53d9), and
the placed area of the freeze RTL (fb15c73):

- route-02, routed and repaired: 87,741 cells, 1,477,881 um2, 1.151 times the 1,284,044 um2 placed in the same run
- freeze RTL, placed in the route-02 outline: 1,299,197 um2, so 1,299,197 x 1.151 = 1,495,400 um2 routed, and
  about 1,500,000 um2 with the repair on the extracted layout (0.3% in route-02)
- ECOs: 2 x 250 instances at 16.8 um2 = 8,400 um2, both ECOs at their instance limit
- macros: 1,147,235 um2
- core: (1,500,000 + 8,400 + 1,147,235) / 0.48 = 5.533 mm2
- at 1.25:1 on the site grid (0.48 um) and the row grid (3.78 um): 5,484 sites x 556 rows = 2,632.32 x 2,101.68 um
  (1.2525:1, 5.5323 mm2, 48.0%)
- die: 10.08 um (21 sites) and 11.34 um (3 rows) on each side, 2,652.48 x 2,124.36 um

The placed cells fill 44 to 45% of this core, and the clock tree, hold buffers and routing repair bring them to 48%.
Run route-03, the first in the frozen outline, measured 44.3% placed and 47.7% routed (88,109 cells, 1,491,355 um2),
before any repair on the extracted layout. Route-06, on the freeze RTL below with both repairs on the extracted
layout, measured 44.3% placed and 48.1% routed (1,515,319 um2 of cells), or 48.3% with the ECO allowance. The
0.3 points over the derivation are the buffers that route-06 added after route-02's ratio was taken: 190 port
buffers, 845 hold buffers of the two repairs on the extracted layout and 77 clock leaf buffers.

The labeler's open records and row marks (run labeler-01) add 894 placed cells and 21,706 um2 at detail placement,
1.7% more than route-12 rebuilt at the same stage. run_label takes 17,364 um2 of it, most of that the 256 flops
that keep the mark of a stored close, and run_cut 2,050 um2. Route-12 grew by 1.167 from detail placement to its
final database, so the change should add about 25,300 um2 routed, 0.46 points of utilization, to the 48.59% with both
ECOs that route-12 measured. The area recovery has to take that back as well.

**RTL freeze.** The RTL is frozen at commit 54ceea1. The last changes were called for by sign-off's rtl check,
which pairs the netlist's registers with the RTL's by name. The pixel FIFO keeps one register for the pointers'
shared top bit (synthesis had merged the Gray and the binary copies), edge_step lost a register that no output
read, and synthesis ties the test enable of its inferred clock gates to scan_en (commit accdc2f), so that capture
keeps the RTL's enables. The rtl check passes on route-05's placed database and on route-06.

One change followed the freeze, with sign-off's slack report as its reason: route-06 missed setup at slow by 0.557 ns
from run_label's pb_head into the stored vector, 28 cells deep. run_label now keeps the head entry of its
previous-row buffer in registers of its own, picks candidates one-hot, and gates the spill into stored and the
equivalence write last (commits bade86c and d131f72). Every output is cycle-exact, so the bench's latency (22) and
row time (512 cycles) are unchanged. The synthesized paths from the run buffer into stored, in0 and eq_wr_data lost
13 of 27 levels and about 1.6 ns at slow with ideal clocks.

A second change followed route-08, whose repair stage missed setup at slow by 0.547 ns on 25 endpoints, all from
run_label's early close: the pending union loser (hist_loser[0]) was decoded to 256 bits, masked out of the closing
set and encoded again before the compare with the command register, about 40 cells into close_label, close_row and
their clock gate. The early close now takes the lowest three closing labels (seen_prev and not seen_cur) from a tree
of registers alone, and the pending union loser and seen label only choose among them, since they can remove at
most two. The fresh vector's command lookup, clear and spill into stored use the one-hot lowest bit of fresh in place
of a compare and a decode behind its encoder, and the clear is a mask a bit wide, so that synthesis puts no shared
clock gate on fresh's 256 registers (commits a1cb4a2 to 0df5ba6). Register-level equivalence with the previous
run_label was proved with Yosys (equiv_make and equiv_simple, 6,450 points), so the bench's latency and row time are
unchanged. The synthesized area grew from 2.779 to 2.864 mm2 (route-08 against route-10), mostly for the tree and the
lowest-bit mask.

**Tie cells.** Every flop of the kit has a reset pin, so each flop without a reset is held by a tie cell.
repair_tie_fanout gave every pin a tie of its own (9,987 tie cells, 72,482 um2 in route-06, 1.3% of the core). The
resize stage now lets the pins in an 80 um square share a tie, at most 8 to one, which left 1,469 tie cells in
route-08 and 1.1 points of the core for the clock tree, the repairs and the ECOs.

**Planned size and measured size.** The plan started from an estimate of the cells, and the first outline was
derived from it:

- Cells: 32,000 placed cells at an estimated 18.75 um2 each = 600,000 um2 (the flow takes the synthesized area x 1.2
  for scan flops, clock tree and repair).
- ECOs: 130 + 80 = 210 instances x 18.75 um2 = 3,938 um2.
- Core area: (600,000 + 3,938 + 1,147,235) / 0.48 = 3.648 mm2, or 2,135.5 x 1,708.6 um at 1.25:1.

The freeze RTL places 82,068 cells in 1,301,671 um2 (route-05), 2.6 times the estimated count and 2.2 times its
area, and routed and repaired it has 89,901 cells in 1,515,320 um2 (route-06). The planned size is therefore the
measured one, and the outline above is derived from it. The table below is written by ``make units`` from each
database. Synthesis keeps the unit's name (u_run_label and so on) only on registers and the cells inside wrappers,
which are 23,467 of route-05's cells. Every other cell is counted with the unit of most of the cells that share a
net with it, nets of more than 16 pins left out, so the counts per unit are close but not exact. The clock tree
group holds the clock buffers, the SRAM clock advance and the split leaves, which exist only after the tree stage.

.. list-table:: Standard cells by unit (make units)
   :header-rows: 1

   * - Unit
     - route-05, placed: cells
     - Area (um2)
     - route-06, routed: cells
     - Area (um2)
     - Share of route-06's area
   * - run_label
     - 19,921
     - 339,180
     - 20,978
     - 355,615
     - 23.5%
   * - run_cut
     - 15,279
     - 238,581
     - 16,143
     - 252,537
     - 16.7%
   * - span_fill
     - 14,354
     - 220,096
     - 14,493
     - 222,340
     - 14.7%
   * - clock tree
     - 0
     - 0
     - 4,143
     - 156,693
     - 10.3%
   * - xsort
     - 12,074
     - 131,353
     - 12,170
     - 132,446
     - 8.7%
   * - blob_acc
     - 6,653
     - 117,920
     - 7,302
     - 128,441
     - 8.5%
   * - pix_fifo
     - 4,368
     - 98,027
     - 4,394
     - 98,371
     - 6.5%
   * - edge_step
     - 4,436
     - 68,661
     - 4,610
     - 71,642
     - 4.7%
   * - blob_match
     - 2,601
     - 36,515
     - 2,715
     - 38,458
     - 2.5%
   * - res_tx
     - 1,315
     - 27,740
     - 1,539
     - 30,803
     - 2.0%
   * - pkt_rx
     - 755
     - 15,029
     - 928
     - 16,997
     - 1.1%
   * - pix_rx
     - 138
     - 4,828
     - 232
     - 6,105
     - 0.4%
   * - regs
     - 160
     - 3,277
     - 232
     - 4,326
     - 0.3%
   * - rst_sync
     - 14
     - 464
     - 22
     - 544
     - 0.0%
   * - Total
     - 82,068
     - 1,301,671
     - 89,901
     - 1,515,320
     - 100%

run_label, run_cut and span_fill take 55% of the cell area, and xsort at 24 slots 8.7%. Route-06 adds 213,649 um2 to
the placement, of which 156,693 um2 is the clock tree and the rest the port, hold and repair buffers.

**Placement at the frozen outline.** The drawing and the table are from the macro locations of route-06's final
database, which are those of route-05's placement, because the macros are fixed before placement. The unit names
stand where route-06 placed most of each unit's cells (runs/route-06-units.png).

.. code-block:: text

   Die 2,652.48 x 2,124.36 um, core 2,632.32 x 2,101.68 um. x and y in um from the die's lower left, not to scale.

                                                     north: pkt pins
       2113.0  +--------------------+-----------------------+---+-----------------------+--------------------+
               |                    | u_mem_bank0_lo  R0    |   | u_mem_bank1_lo  R0    |                    |
       1893.2  |                    +----- pins down -------+   +----- pins down -------+                    |
               |                         edge_step lane 0  pkt_rx   edge_step lane 1                         |
       1743.1  |                    +------ pins up --------+   +------ pins up --------+                    |
               |                    | u_mem_bank0_hi  MX    |   | u_mem_bank1_hi  MX    |                    |
       1523.4  |                    +-----------------------+   +-----------------------+                    |
               |                                                                                             |
               |  pix_fifo                          span_fill              xsort                             |
        pix    |  pix_rx                                                 regs                                | res,
       pins    |             run_label                                                                       | sts
               |                                                                                             | pins
               |                                            run_cut                          res_tx          |
        517.8  +-----------------------+                                                                     |
        489.4  | u_mem_runs  R0        |                                         +---------------------------+
               |                       |                                         | u_mem_aperture  R0        |
        298.1  +----- pins down -------+                                         +------- pins down ---------+
               |                                                     blob_match                              |
               |   run_label                   blob_acc                                                      |
        148.4  +-- pins up ---+                                                                              |
        130.3  | u_mem_equiv  |       +-------- pins up ----------+              +-------- pins up ----------+
               | MX           |       | u_mem_feature_lo  MX      |              | u_mem_feature_hi  MX      |
         11.3  +--------------+-------+---------------------------+--------------+---------------------------+
             10.1           430.0   644.5                      1429.0          1857.9                    2642.4
                          pix scan pins                     clk_core, rst_core_n, test_mode,
                                                            scan_en, core scan pins

The origin in the table is the lower left corner of the macro as placed, in um from the die's lower left.

.. list-table:: Macros as placed in route-05 and route-06 (make units)
   :header-rows: 1

   * - Instance
     - Master
     - Origin x, y (um)
     - Orientation
     - Size (um)
   * - u_edge_step.u_mem_bank0_lo
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 590.75, 1,893.23
     - R0
     - 685.49 x 219.77
   * - u_edge_step.u_mem_bank1_lo
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1,376.24, 1,893.23
     - R0
     - 685.49 x 219.77
   * - u_edge_step.u_mem_bank0_hi
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 590.75, 1,523.36
     - MX
     - 685.49 x 219.77
   * - u_edge_step.u_mem_bank1_hi
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1,376.24, 1,523.36
     - MX
     - 685.49 x 219.77
   * - u_run_label.u_mem_runs
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 10.08, 298.07
     - R0
     - 685.49 x 219.77
   * - u_blob_match.u_mem_aperture
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1,857.92, 298.07
     - R0
     - 784.48 x 191.34
   * - u_blob_acc.u_mem_feature_lo
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 644.50, 11.55
     - MX
     - 784.48 x 118.78
   * - u_blob_acc.u_mem_feature_hi
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1,857.92, 11.55
     - MX
     - 784.48 x 118.78
   * - u_run_label.u_mem_equiv
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 10.08, 11.42
     - MX
     - 419.95 x 136.97

The macros are placed by these rules:

- No macro is turned by 90 degrees. Turned, the SRAM's Metal4 supply stripes would run parallel to the Metal5
  straps and get no vias. Mirroring about x (MX) turns the pins to face north.
- The edge banks form a block in the north centre, 2 x 685.49 + 100 = 1,471.0 um wide and 2 x 219.77 + 150.1 =
  589.6 um high, centred on the core at x = 1,326.2. The low words sit flush with the north edge facing down, the
  high words face up across a 150.1 um channel that holds the two stepper lanes. The 100 um gap between the banks
  carries the packet pins, pkt_rx and the crossings down to the sorter.
- xsort and span_fill sit in one region just below the edge block. The region's wires are the sorter's keys and
  shifts, so it is not thinned out.
- R stands flush with the west edge below the pixel pins, and A flush with the east edge below the result pins, both
  with pins facing down into the labeler band. Q, F0 and F1 form a row along the south edge with pins facing up. The
  channel between that row and R and A is 149.7 um above Q and 167.7 um above F0 and F1.
- Every macro has a 20 um halo, and the ends of the stepper channel and the south channel get soft blockages so that
  cells do not fill the routes between the macro groups.

**Width and height.** The south row is the widest group, with 419.95 + 2 x 784.48 = 1,988.9 um of macros. In the
frozen core the two gaps in it share 2,632.32 - 1,988.91 = 643.4 um. The flow gives the west gap a third (214.5 um)
and the east gap the rest (428.9 um). In height the lower rows take 137.0 + 149.7 + 219.8 = 506.5 um and the edge
block 589.6 um, which leaves the middle band 1,005.5 um (y = 517.8 to 1,523.4) for the pixel input, the labeler,
run_cut, the sorter and the fill.

**Pins.** Pins on the north and south edges are on Metal2, those on the east and west edges on Metal3, 1.44 um apart
within a group. In route-06 they stand as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Span (um)
   * - North, in the gap between the edge banks
     - pkt_valid, pkt_last, pkt_ready, pkt_data
     - 67
     - x = 1,280.6 to 1,375.7
   * - West, above R
     - clk_pix, rst_pix_n, pix_valid, pix_sof, pix_sol, pix_data
     - 69
     - y = 999.6 to 1,085.3
   * - East, above A
     - res_valid, res_last, res_ready, res_data, sts_row, sts_busy, sts_err
     - 92
     - y = 1,013.5 to 1,183.6
   * - South, west gap
     - scan_in and scan_out of the four clk_pix chains
     - 8
     - x = 451.2 to 461.3
   * - South, east gap
     - clk_core, rst_core_n, test_mode, scan_en and the 28 clk_core chains
     - 60
     - x = 1,449.1 to 1,534.1

**Limits of the outline.** The south row sets the smallest core that still fits, 1,988.9 um of macros and two gaps of
at least two halos (40 um each), or 2,068.9 um. The frozen core is 563.4 um wider, so the row fits with room to spare
and the outline is set by area alone. Signals route on Metal2 to Metal5, and Metal5 is the only signal layer over the
macros.

Power grid
----------

The block has one supply pair, VDD and VSS. The macros' VDD! and VDDARRAY! join VDD, and VSS! joins VSS.

.. list-table:: Grid layers (as set in the flow)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Where
   * - Metal1
     - horizontal
     - 0.44
     - 3.78 (rails)
     - Cell rows
   * - Metal5
     - horizontal
     - 2.0
     - 50.4 per pair
     - Whole core, tying the TopMetal1 straps together
   * - Metal5
     - horizontal
     - 2.0
     - 20 per pair
     - Over every macro and its halo, crossing all Metal4 supply stripes
   * - TopMetal1
     - vertical
     - 2.2
     - 75.6 per pair
     - Whole core. These straps are the block's supply pins

Metal1 rails connect to TopMetal1 by via stacks at every crossing. Over a macro, Via4 joins each Metal4 stripe to
every Metal5 strap that crosses it, and the Metal5 straps join TopMetal1. TopMetal2 belongs to the chip and carries
nothing of the block.

**IR drop.** The specification's 3% per rail is the block's share. It covers the drop from the point where a chip
TopMetal2 strap crosses a block TopMetal1 strap down to the cells and macros. The chip's drop above those points is
the chip's share and adds to ours. The IR run therefore feeds the grid only at those crossings, at the strap pitch
given in the ACE integration notes (150 um). Sign-off judges the drop at the typical corner, so the budget is
0.03 x 1.20 V = 36 mV per rail.

- The power is an estimate until the workload's power run. At their Liberty access energies (about 36 pJ per read
  and 42 pJ per write for the 2P_512x32, 50 and 63 pJ for the 1P_256x64) the SRAMs come to about 28 mW at full
  throughput, most of it in the edge banks. The plan takes 22 mW for the cells, about 50 mW in all, so 42 mA at 1.20 V.
- The current density is 42 mA / 3.65 mm2 = 11.4 mA/mm2.
- A TopMetal1 strap (0.021 ohm/sq, 2.2 um wide) between two feeds 150 um apart collects from a 75.6 um band. Its drop
  is 11.4e-9 A/um2 x 75.6 um x (0.021 / 2.2) ohm/um x 150^2 / 8 = 0.02 mV.
- A Metal1 rail (0.135 ohm/sq, 0.44 um wide) between straps 75.6 um apart collects from a 7.56 um band. Its drop is
  11.4e-9 x 7.56 x (0.135 / 0.44) x 75.6^2 / 8 = 0.02 mV.
- The via stack from a rail to TopMetal1 is about 20 ohm and carries 11.4e-9 x 7.56 x 75.6 = 6.5 uA, which gives
  0.13 mV.
- A 2P_512x32 at about 4.5 mW draws 3.75 mA over 11 Metal5 VDD straps, 0.34 mA each, along 685 um with TopMetal1
  crossings every 75.6 um. That gives 0.02 mV along the strap and 0.04 mV in the TopVia1 at a crossing.

The estimated static drop is therefore below 0.3 mV per rail, two orders under the budget. The grid's pitch and width
are set by routing tracks and by coverage of the macros rather than by static drop, and the margin covers the power
estimate many times over. Dynamic drop is not checked.

Verification
------------

The testbench (tb/ace_tb.sv) checks the RTL against the reference model's results in twelve runs: workload,
reset_core, reset_pix, reset_both, backpressure, lane_hang, u_merge, labels, bands, latency, webs and core_rate.
Several runs take further cases after their own. workload takes the dense row ends whose lone results its result_latency
figure carries (backlog_close, backlog_early, bars_row_end, band_backlog). lane_hang takes the inactive-record cases,
lit_fine_pitch and the lit rows with stripes behind the openings (lit_fine_stripes_0, lit_fine_stripes_250,
lit_fine_stripes_500). labels takes the cases in which labels run out (label_pool, label_pool_lone, label_pool_rows,
whole_row_drop, drop_both_ends, mark_backlog and frame_drop), the pads and pitch cases, bars_over, drain_race,
find_hop, big_blob and the one-row pads cases (pads_one_row, pads_one_row_core, pads_frame_start) and the frame starts
at the core's rate (frame_start_core_4, frame_start_core_2, frame_start_core_14). u_merge takes close_merge, bands
aperture_bands and the errors case, webs tie_order, and latency takes held_close, early_close, wide_run_teeth, wide_run_half, comb_close,
first3_rank_high, first3_rank, first3_right and the lone closes behind a row end's walk over the row above
(lone_comb_end, lone_comb_end_core), and ends with four passes of a lone dot (lone_dot), each after both resets and
with the band start 0 to 3 cycles later, whose results must all leave the same number of cycles after their row
update, and then with result_pace, 24 pads that close at one row end ahead of a blank row, whose results must leave
at most 4 cycles apart. core_rate sends the pitch cases at the core's rate, each at three phases of clk_pix, and
then the rows lit
over a dense stretch of one-pixel openings and partly lit behind it (partly_lit_4_12_28 to partly_lit_16_32_28, with
runs of 4 to 16 pixels at pitches of 10 to 32 pixels behind 128 openings, and keep_up_0 to keep_up_500, with 12-pixel
runs at a 24-pixel pitch behind 112 openings). In these we also check that sts_row moves no more than 2 cycles later
after the last beat of a row that repeats the row before than after that row's, so a core that needs more than 512
cycles a row fails even where the model marks the row as held. The pitch cases run there and not in the workload run,
because sign-off takes the workload's activity for power only with clk_pix at its own period. In run mutants-02 all
twelve runs of that time pass, with row_cycles 512 and result_latency 37 (the dense row ends, a miss),
in about 24 s of RTL simulation against the 40 s allowed. Coverage reaches 99.3% of the lines and 99.0% of the
branches, and the mutants check catches 27 of 30 over all modules and 18 of 20 in control logic. The three cases of make label-release
(label_release_pitch_9, label_release_pitch_4, label_release_core) run thousands of rows' cycles each, so they stay
out of the bench's runs and are a test of their own, which make ci and make signoff take. The lone closes behind a
row end's joins (lone_join_end, lone_join_end_core) run as a test of their own in make lone-latency, beside the lone
closes behind the runs of a row's last groups and behind merges before unlit last groups, and in run
end-hold-01 they leave within 23 cycles of the update (Result latency).

The labeler change gave the RTL a new draw of mutants, so the numbers below are those of labeler-01, except for the
two found in mutants-01 on the RTL of release 1.0.

**Mutants caught by new tests.** Two survivors of release 1.0's control draw failed the bench in mutants-01.

- Survivor 95 makes the free-label picker report a free label when none is free. In label_pool, row 0 starts 204
  blobs and row 1 joins 200 of them in pairs, so the 100 labels that lost a merge stay held (ACE interface, Result
  back-pressure) and 18 of the 70 new runs of row 1 find no label. We check that exactly those runs are dropped,
  that sts_err shows the label overflow alone, and that every blob carries the overflow mark, since each has a run in
  row 0, 1 or 2 (ACE interface, Errors). On the mutant the labels run stops at its watchdog with results missing.
- Survivor 105 leaves the pixel input's valid register out of the reset. reset_core, reset_pix and reset_both each
  end with eight trials of their own reset at the minimum length, at four points of the clk_pix cycle, with no
  band, blob or result, so that sts_busy shows a beat in the pixel FIFO. Beats offered from three clk_pix edges
  before the assertion up to edge 2 after the release must not be taken, and a lone beat offered at edge 4 must be
  (ACE interface, Resets). Edge 3, which the interface leaves open, is not tested. On the mutant the beat of the
  last edge in reset is taken.

Three survivors of the first mutants run on the labeler's RTL fail the bench with a further case each. We built the
bench on that run's mutated netlist and ran it with and without each mutant, seeds 1 to 6, and the mutants check of
labeler-01 then caught all three.

- Survivor 29 makes label_first3 give the third-lowest label of 64 to 67 as 66 where it is 67. In first3_rank the
  last run of row 2 joins 64 and 65 in its last step, so both are still pending at the row end and the early close
  takes the third pick, 67, while 66 goes on. On the mutant the result of 67 is missing and 66 gives an early one.
  ECO 2's draw puts its mutant 29 on the same pick for labels 72 to 75, and first3_rank_high, the same case with 72
  blobs at the left, catches it there.
- Survivor 98 lets a MERGE that reads the feature port issue in the cycle of a granted feature read. In close_merge
  every row end closes 24 blobs while the next row joins 24 pairs, and 11 or 12 results come out wrong on the
  mutant. first3_rank fails on it too.
- Survivor 103 makes blob_match's row mark follow run_label's close register instead of the close taken. In
  mark_backlog 192 blobs close at a marked row end and 63 at the next, unmarked one while a marked close still
  waits, and on the mutant one blob of the first set loses its overflow mark.

The head's draw (faults-01, with the lowest fresh label in registers) left survivor 95 in control logic, which a
further case catches.

- Survivor 95 drops the first valid bit of the right input of label_first3's node for labels 96 to 99. In
  first3_right, label 99 closes alone at a row end while 96 to 98 stay open, so on the mutant the early close's tree
  loses it, the fresh head stays empty and its result is missing. The latency run takes the case.

**Survivors with no port sequence.** Six mutants survive labeler-01: 2, 19, 21, 22, 100 and 104. They make the
same changes as survivors 2, 19, 21, 22, 99 and 102 of mutants-01, in logic that the labeler change left as it was.
For 2, 19, 21, 22 and 104 we ran, in mutants-01, the three reset runs with seeds 1 to 5 and directed resets against
each mutant in a scratch copy of the bench, not kept, which compared every port output with the design's cycle by
cycle. No output changed under a sequence that the interface allows. Survivor 100 has a proof instead.

- Survivor 2, the divider's running flag without its reset. blob_match's path reset spans at least two clk_core
  edges after any reset pulse, and the step count resets to 0, so the flag clears at the first of them. The one
  extra quotient step that it allows is overwritten by the next start. We tried core, pixel and both resets at
  eight points of the cycle in the first, fourth and seventh cycle of a division (72 trials).
- Survivor 19, the aperture macro on the falling clock edge. Its pins come from registers, so each access takes
  place half a cycle early with the same outcome. Only a core reset asserted in the second half of a cycle with an
  aperture write pending makes a difference, since the mutant has then written the word and the design drops it
  with the other words in flight. A pixel reset reaches blob_match at a clk_core edge and cannot do this. With the
  host's reload, 96 trials (each reset at eight points of the cycle, during the third and fifth aperture writes of
  u_merge and its first and third aperture reads) changed no output. When the host reloads only the edge records, a
  core reset late in the cycle of the last aperture write gives two wrong results on the design and none on the
  mutant. ACE interface, Resets forbids that sequence, because after either reset the host loads the aperture
  records that later results read again. The content of an aperture word whose write a reset cut is left open.
- Survivor 21, the second synchronizer stage of the read pointer without its reset. The write side is held in
  reset over at least two clk_pix edges, and the first of them clears this stage from its reset first stage. Until
  then the write pointer is 0 and the pointer bits that decide full are 0, so full stays low. We tried the pixel
  reset swept across a beat's crossing, each reset with beats in every cycle of the crossing, and 72 resets at eight
  points of the clk_pix cycle while the stage held 1.
- Survivor 22, a feature macro read-enabled on writes. The written word reaches the read register one cycle after
  the write. Every feature read is used two cycles after it is issued, and the earliest write on the single port
  comes in the next cycle, so that word arrives one cycle after the read data has been used. The workload has 3,452
  reads followed by a write in the next cycle and 1,112 writes followed by a read, and 96 resets during feature
  writes and reads changed no output.
- Survivor 100, a previous-row buffer entry that keeps its resolved flag when it is loaded. `make proof`
  (tests/formal/run.sh) proves by k-induction at depth 4, on run_label alone with every input and all memory read
  data free, that no entry is loaded while its resolved flag is set, the only case in which the mutant changes
  entry_resolved. Five invariants of the buffer carry the induction. Without the mark pass the row restart no
  longer meets reads in flight, so they hold in every state, where the proof of mutants-01 held them only outside
  the pass. The proof passes on the labeler's RTL and fails on a copy with the pop's clear of the resolved flag
  removed. The mutants check's own proof does not decide within its time, so 100 stays on its list of survivors.
- Survivor 104, the stored-close issue register of run_label without its reset. run_label's path reset also spans at
  least two clk_core edges, and the register takes the stored-close issue, which is 0 while the pick register is in
  reset, so the first edge clears it. We tried each reset at eight points of the cycle while the register was high,
  during the first three stored closes of u_merge (72 trials). Only a 2 ns core pulse with test_mode high, which
  bypasses the synchronizers, leaves it set after the release, and sts_busy then stays high and an extra result
  comes out. ACE interface, Ports (test_mode is 0 in functional operation) and ACE interface, Resets (each reset
  held low for at least 50 ns with both clocks running) forbid that sequence.

**Cases at the labeler's limits.** Each of these cases keeps every rule of the interface, with res_ready high, and
is checked against the model's results, against the model's sts_err exactly (so a lost beat fails on the FIFO
overflow error), against the 14 to 18 cycles of every sts_row update that the model does not hold, and against 24
cycles for every lone result.

.. list-table::
   :header-rows: 1

   * - Case
     - Rows
     - RTL before open records
     - RTL with open records
   * - label_pool_lone
     - One run dropped at the right end of a row, a lone close at that row end
     - 225 cycles, marks by span
     - 24 cycles, passes
   * - label_pool_rows
     - One run dropped, then two rows of 129 continuing runs
     - sts_err 0x43, 115 of 129 results
     - passes
   * - wide_run_teeth
     - One run from x = 16 to the row end under 254 teeth, a dot closing alone at that row end
     - 278 cycles, row update 146 cycles late, sts_err 0x03, 1 of 2 results
     - 23 cycles, passes
   * - wide_run_half
     - The same under 128 teeth
     - 152 cycles, row update 59 cycles late, sts_err 0x03, 1 of 2 results
     - 23 cycles, passes
   * - whole_row_drop
     - All 256 labels taken, runs dropped at both ends of the next row with 254 joins between them, a later row that
       needs all 256 labels again
     - row updates up to 327 cycles late, sts_err 0x43, 161 results missing
     - passes
   * - drop_both_ends
     - The first and last runs of a row dropped, a lone close at that row end
     - 407 cycles, the lone blob without its mark
     - 24 cycles, passes (23 since the labeler passes row-above runs behind run_cut's scan position, faults-01)

Both columns come from a Verilator build of the current testbench, as the sign-off bench builds it, on the RTL
before and after the labeler's change. The wide runs stop at the watchdog on the earlier RTL, so their lone figures
there come from a copy of the testbench that prints each result's cycle. The bench of labeler-01 runs them all. A
first version of the change left wide_run_teeth at 25 and 26 cycles (ACE plan, Throughput, Labeler).

pads_close holds 128 pads of 4 pixels at an 8-pixel pitch in six rows, above the rate rule, and must lose beats and
set the FIFO overflow error. It loses 161 beats, the same on the RTL of release 1.0. pads_spaced is the same at a
16-pixel pitch and is compared with the model.

**Cases for unreached branches.** The labels run also takes find_hop and big_blob, which reach three branches that
no other case reached. Both keep the rate rule and are compared exactly with the model.

- find_hop writes run a of a row with root P and run b with root Q. A later run of that row joins Q first and then
  P. Both roots already label runs of the row, so P loses, and a find from run a in the next row reads P, which is
  no longer a root, and takes a second read (``run_label``, the hop count of a previous-row entry).
- big_blob lights 16 full rows under one aperture that opens at x = 0 and has no closing side. The last run takes
  area and overlap from 61,440 to 65,536, so both hold at 65,535 and the result carries the overflow mark
  (``label_combine``). The interface leaves the centroid and ratio of a held blob open. At exactly 65,536 pixels
  the model's values from the true area and the core's from the held one agree, which lets the case be compared
  exactly. The aperture record gives an area of 65,535, because its 16 bits cannot hold 65,536. No case has a larger
  blob, since the bench compares whole records and those open fields would then differ.

A Verilator build of the bench with line coverage shows each branch taken in the labels run, and both cases fail on
scratch copies of the RTL without the holds or with every find read taken as a root. They add 187 us of simulated
time to the labels run, about 0.2 s.

**Weaknesses of the bench.**

- label_pool_lone and label_pool_rows keep the rate rule for their runs, but a run and its join fall in one group, so
  with joins counted, as ACE interface, Pixel path now counts them, they reach 1.0 over two groups. label_pool has
  1.0 over two groups with runs alone. All three pass. drop_both_ends keeps 0.7 only with a run counted in the group
  of its last pixel, as the interface counts it.
- The model frees closed blobs' labels by rows (settle_rows), not by the interface's 4 cycles a close. The later
  row of whole_row_drop comes eight rows after 254 blobs close, and the model frees their labels there.
- A label that lost a merge is free from the end of the row after the merge row (ACE interface, Result
  back-pressure). The model still leaves the row after that undecided, so no case depends on the exact row of
  release.
- frame_drop drops a run in the last row of a frame and in the first row of the next one, and relies on labels of
  blobs closed one row before coming back in time (settle_rows = 1).
- No case drops runs in two consecutive rows. Row 2 of whole_row_drop leaves out row 1's end runs, because whether
  they find a label depends on when two results of row 1 are formed.
- Each case runs at one phase of the pixel clock, the one that the cases before it leave.
- The pixel reset alone is the only reset swept across one beat's crossing with a band active and results checked.
  The beat trials of each reset see only sts_busy.
- In the sign-off bench a random start state is covered only by the initial reset (both resets together, at the
  minimum length in reset_both). The interface gives no outcome for one reset alone acting on a random state. Most
  cases run as further cases after others, so the bench does not see a register that the initial reset leaves at
  its power-up value. `make power-up` (tests/power_up/run.sh) runs first3_rank and label_pool first in their runs,
  with every register and memory bit drawn at random, at seeds 1 to 3. It found span_fill's partial map without a
  reset (ACE design review, finding 31), and passes since the partial map is reset (reset-01).
- The lone result figure of the latency run adds up over latency and its further cases, and that of the labels run
  over the label pool cases.
- Survivor 95 is caught by the watchdog of the labels run, because a run waits for the full count of results.

ECO readiness
-------------

**ECO 1** changes the sorter's tie rule so that at equal x a closing crossing retires before an opening one. Every
comparator is the kept ``xsort_cmp``, and in the base its carry input is new_opening AND slot_closing (for the pair
compare, lane 1 opening AND lane 0 closing). ECO 1 swaps this to new_closing AND slot_opening (lane 1 closing AND lane
0 opening). The 49 gates are already placed beside their comparators, so the ECO changes the polarity of their two
inputs rather than adding logic, about 49 replaced cells and a few inverters at 24 slots, and the change stays inside
the sorter region. To leave room for it the base keeps at least 0.3 ns of setup slack on the compare
paths at slow, and every 50 um bin that holds a comparator cell stays at or below 60% local density. The ECO
readiness check first counted every bin of the sorter's bounding box, which also takes in other units' cells at its
edges. Its densest bin, 68.0% in route-12 and 68.2% in area-02, held no sorter cell, while the bins of the
comparators held 60.0% and 60.5%. eco1-05 took ECO 1 into route-12's 60.0% with at most 5.4 um of movement, so the
figure stays at 60%, judged on the comparators' bins (runs/area-02.rst). Area-06, the base of release 1.1, holds
57.6% in its densest comparator bin and 0.430 ns on the compare paths, and eco1-06 went in with no cell moved
(runs/release-1.1.rst).

**ECO 2** adds a bridge flag and a saturating two-bit count of the distinct apertures a blob touches. The base
already carries, through live logic, the first and second distinct apertures of every run and blob (the second is
reported in the result) and the third-seen bit. The flag and count bits are reserved in the feature record and in
beat 0 of the result (ACE interface, Results), written as zeros in the base. ECO 2 adds only the compare, count and
merge logic and about four flops on the result path. The patch as written (eco/eco2) adds 21 registers instead:
the reserved bits were constant in the base, so synthesis kept no register to carry them through the feature
memory's read register, blob_acc's three record copies, blob_match and the result FIFO.

**Frozen database.** For each ECO:

- placement, macros, pins, power grid and clock tree of the base stay as they are, and every base cell is locked
- only new and resized cells are placed, and only nets whose pins changed are rerouted
- at most 250 instances are added or resized and at most 1% of the base's instances are moved, counted on the
  final database that the ECO starts from (the bound and the run that it counts are in each ECO's sign-off
  configuration)
- new flops are placed by the nets of their data input and output (an SRAM read register at its macro pin), and
  join existing clock leaves and existing scan chains near that place
- each ECO is proved equivalent to its changed RTL, and its sign-off configuration has the same limits and a
  ``[frozen]`` table

This is the routing level of reuse that the study of incremental FPGA implementation with Xilinx Partitions,
SmartGuide and HMFlow describes for partitions (section 2.1), applied to a routed ASIC database.

Main risks
----------

- The sorter's compare and shift in one cycle at 8.695 ns is wire-bound and sets the clock.
- The SRAM read paths keep only 1.2 to 1.3 ns before the clock advance, and the hold at the macro inputs depends on
  the advance being built at both corners.
- The channels around the edge banks are narrow at 48%, and the pin gaps of the north edge and the south row only fit
  with pins on two layers.
- The 24-cycle result latency is met by counting a row on sts_row only once its work is done (Row update). The
  update then trails a row's last beat by as much as the labeler and the feature port have left of the row, up to a
  few hundred cycles in a backlog.
- The block is larger than planned. The freeze RTL places 82,068 cells against 32,000, and ``run_label`` alone has
  about 20,000 of them (Floorplan), because it keeps seven 256-bit label vectors in flops.
- Rows denser than the fill bound above (more than 28 consecutive groups of four crossings) stall run_cut and miss the
  throughput target.
- An asynchronous reset in mid-access may violate the setup or hold of a macro's enable and corrupt the word being
  accessed. ACE interface, Resets therefore has the host load the edge records of the band and the aperture records
  that later results read again after either reset, and the bench's reloads carry both.
- The frozen outline has no spare area. Route-06 fills 48.1% of the core routed, and 48.3% with the ECO allowance,
  against the 48% that the outline was derived for.
- The labeler's fresh-label loop (fresh through the lowest-label pick, the close decision and the clear back into
  fresh) was the worst path of release 1.1's layouts. The lowest fresh label is now held in registers and picked a
  cycle ahead, so the close decision starts from a register. The paths into fresh now come from the labeler's step
  through the spill of unused labels into stored (about -2.5 ns in a unit trial before repair), and a placement that
  spreads run_label can bring them back.
