Run frame-start-01: closing reads give way to ADDs behind a record in work
==========================================================================

Run depth-01 left one family of frame-start inputs that lost beats at the core's rate: 128 pads of 4, 5 or 8 pixels
at a 9-pixel pitch from pixel 0, built as the frame_start_core cases are. The model counted 73 words at its peak,
within CORE_WORDS 74, while the RTL filled the group FIFO (65 words), held 79 to 81 words in both FIFOs and lost 1
to 4 beats in the frame's second row, with sts_err 0x03.

Cause
-----

A probe of the feature port (scratch code, not committed) showed the port 100% busy in that row in both the RTL and
the model: a closed blob's read every 5 cycles between ADD pairs. The RTL's run_cut was slightly ahead of the
model's. The difference was elsewhere: a full group FIFO refuses even unlit groups that would only merge into its
tail, so behind the pads each such group took a pixel FIFO word, and with about 4 words of crossing latency in the
pixel FIFO both FIFOs passed the limit. The model counts merged groups as free.

Mend
----

blob_acc no longer grants a closed blob's read ahead of a queued ADD or MERGE while blob_match has a record in work
(feat_rd_behind, from blob_match's in_work register). The read then holds off only NEWs. A registered copy of the
issue stage's command kind (head_port) keeps the grant off the queue select. A lone close has no record in work, so
its path is unchanged. Behind a closing row end the port now runs R MM WW MM WW, a read every 9 cycles (11 at most)
instead of 5.

Results
-------

============================================  ======================================  ===================================
input                                         7f6e3a0                                 after the mend
============================================  ======================================  ===================================
frame_start_core_9 (new bench case)           fails: sts_err 0x03, row 6 526 cycles   passes, rows at 512 cycles
9-pixel pads, w = 4, 5, 8: group / both       65 / 80, 65 / 79, 65 / 81; beats lost   62 / 66, 61 / 65, 63 / 67; none
sweep: pitch 2 to 15, w 1 to 8 below the      10 of 504 lose beats                    none of 504; at most 63 / 67 words
pitch, pads from pixel 0, 13, 45, 150, 301,
600, three phases
core-rate pitch cases, group / both           29 / 33 to 65 / 72                      27 / 31 to 60 / 64
============================================  ======================================  ===================================

The bench passed 16 of 16 with row_cycles 512, make label-release 3 of 3, make cases-check, and eco-src for both
ECOs. In unit synthesis the change adds one scan flop and a few gates to blob_acc; blob_match is unchanged.

Not met or not run
------------------

- The model still lets every read go first, so it now counts more words than the RTL where closing reads meet a row
  of ADDs (73 against 63 here). On 13 sweep inputs at pitches 13 and 15 the RTL holds 1 to 4 words more than before,
  far below the limit.
- A full group FIFO still refuses unlit merges, so another input that fills the group FIFO near the model's limit
  could overflow. Only the frame-start family was swept.
- Behind ADD streams closed labels now come back every 9 to 11 cycles instead of 5. The label release cases have NEWs
  during their critical reads and still pass; a case that needs labels right after a row of ADDs would get them later.
- Coverage, mutants, gate-level simulation, the flow's synthesis and any layout were not run on this change alone;
  they ran on the merged head (function-02, trial-05 without this change).
