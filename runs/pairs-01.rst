Run pairs-01: two groups a cycle wherever the second adds no run boundary
=========================================================================

Pairs-01 is the RTL and testbench work that lets run_cut make up the cycles that a dense stretch of openings costs
at the core's rate, whatever the lit pattern behind it. span_fill passes a group of c crossings in about c / 2
cycles (four at a 2-pixel pitch), so the fill reached the groups behind a stretch of 128 one-pixel openings about
80 cycles late, and run_cut regained cycles only by taking two groups of one word, both unlit or both fully lit.

Cause
-----

The lit_fine_stripes cases of the lane_hang run light rows 0 to 5 up to the openings' last group and behind it in
16-pixel runs at a 32-pixel pitch from pixel 4 of a group, so the later groups are partly lit, fully lit, partly lit
and unlit in turn and no two of them pair. On the head (9dfb07e) at the core's rate::

   sts_row moved to 1 35 core cycles after the row's last beat at the core's rate (4 to 8 allowed), so the core took
   more than 512 cycles a row
   error 0x01 in the throughput phase

with wrong results and sts_err 0x03. Rows took 547 to 598 cycles at x0 = 0, 250 and 500, alike at four clk_pix
phases.

Mend
----

The group FIFO keeps a second group in the word of the group before when it adds no run boundary: an unlit group
behind a partly or fully lit one, or a fully lit group behind a partly lit one whose pixel 7 is lit. The pair word
uses a spare code (run and lost bits both set), so no storage bit is added, and run_cut takes it in one cycle once
both map words are ready, the second flagged as holding no crossing when it is lit. The pair goes down the pipeline
as its first group, numbered as the first. The model forms and takes pair words the same way.

Results
-------

==============================  =================================  ===============================
lit_fine_stripes (core's rate)  before (9dfb07e)                   after
==============================  =================================  ===============================
x0 = 0                          548, then 596 cycles a row         519, then 512
x0 = 250                        598, then 584                      519, then 512
x0 = 500                        598, then 568                      519, then 512
sts_row after the last beat     36 to 456 cycles                   7 cycles
sts_err, results                0x03, wrong                        0x00, exact
group FIFO peak words           65, full                           44 / 41 / 41
==============================  =================================  ===============================

The core's limit of the model stayed at 71 words with this change alone. In unit synthesis (flow/synth.tcl's steps,
slow corner) group_fifo and run_cut together grow by 5,101 um2 and 8 flops, mostly buffers. The group FIFO's formal
properties and the slow_row fault patch follow the new word.

Not met or not run
------------------

- Still not made up: a partly lit second group, a fully lit group behind an unlit pixel 7, a fully lit second group
  that holds a crossing, and groups with row flags. Rows whose groups behind a stretch are partly lit two in a row,
  or whose runs there need the feature port for most of the row, can still fall behind at the core's rate (225 runs
  of 8 pixels at a 16-pixel pitch behind the openings took 560 to 585 cycles a row in a scratch run).
- The model's fill term stays, so the model counts these rows at 48 to 55 words where the RTL held 41 to 44.
- No layout or timing of this RTL was run (OpenSTA on the units alone with ideal clocks gave +2.77 ns).
