Run label-rate-02: closed blobs hand back their labels every 4 cycles
====================================================================

Label-rate-02 is the RTL and testbench work that takes blob_match from one read of a closed blob's feature record
every 6 clk_core cycles to one every 4 with res_ready high. A closed blob's label is freed when its record is read.
No layout of this RTL exists yet.

Cause
-----

At a frame start at the core's rate, a row end that closes 128 pads hands their labels back one a read, while the
frame's last row keeps its 128 blobs open to the end of the next frame's first row. That first row starts 512 cycles
after the closing row end, and at 6 cycles a read its new pads found no label from about the 103rd on. The
frame_start_core cases of the labels run (128 pads at a pitch of 4, 2 and 14 pixels, 3, 1 and 7 pixels wide) failed
on the head (9dfb07e) with the same lines::

   case frame_start_core_4: 128 results carry the overflow mark, 0 expected
   384 results, 384 expected, 128 missing, 128 unexpected
   sticky errors 0x40, 0x00 expected (label overflow differing)

Aperture 352 came out with area 3, ratio 0x0080 and offset y -72, where area 6, ratio 0x0100 and offset y -80 were
due. In a scratch sweep of the same input at pitches 2 to 15, 1 of 42 inputs (width p - 1, from pixels 0, 45 and
301) and 2 of 56 (width p / 2, from pixels 0, 13, 150 and 600) passed.

Mend
----

- A close register takes the next close whenever it is empty, so close_ready comes from a flop.
- Two records can be in work, in two banks, each with its own cy divider (20 quotient bits bind the rate). cx holds
  its quotient in a register, so the next feature word loads it in its last step. cx divides by a divisor register
  of its own.
- The ratio steps from the overlap register in its start cycle, with its saturation test registered there.
- A read is asked for two cycles after the last feature word, once res_tx will have room for the record in work
  when it forms (res_tx gives rec_empty). The older record therefore always leaves 6 cycles after its word, and no
  divider needs a stall. A lone record still forms 6 cycles after its word.
- The model reads each closed blob 4 cycles after the port took the read before (CLOSE_CYCLES). ECO 2's RTL patch
  keeps the bridge flag and aperture count in both banks.

run_label hands over its stored closes at most every 4 cycles and blob_acc answers one feature read in 3, so a rate
below 4 needs a change there.

Results
-------

===========================================  ==============================  ================================
run                                          before (9dfb07e)                after (633cacb)   
===========================================  ==============================  ================================
frame_start_core_4, _2, _14 (labels run)     fail, sts_err 0x40              pass
scratch sweep, pitch 2 to 15                 3 of 98 pass                    96 of 98 pass
make label-release                           3 of 3 pass                     3 of 3 pass
blob_match alone, unit synthesis             58,219 um2, 324 flops           78,755 um2, 512 flops
===========================================  ==============================  ================================

The unit synthesis ran flow/synth.tcl's steps on blob_match alone (slow corner, ABC at 8,695 ps, ideal clocks). Its
worst step paths stayed positive: the ratio's start steps from the aperture read register +2.555 ns (+2.497 before),
cx +2.400 ns, the two cy dividers +2.407 and +2.459 ns. The 188 flops add about 0.42 points of utilization once they
are scan flops. The unit benches (blob_match_tb with the real res_tx, div_radix16_tb) pass at seeds 1 to 3 and fail
on copies with reads 5 apart, no held quotient, no empty test or the ratio test not registered.

Not met or not run
------------------

- Two inputs of the sweep still fail: 4 and 8-pixel pads at a pitch of 9 from pixel 0 lose beats to a pixel FIFO
  overflow in the new frame's second row, while the old frame's records are read. The rate model counts 73 words
  there, within its core limit, so the rule misses this input (ACE interface, Pixel path).
- In frame 2's first row the free label pool runs empty for a moment in every variant of the sweep, with no run
  dropped, so the margin is small.
- Two mutants survive the top-level bench in this work alone (the cx divider's running flag left out of reset, and
  blob_match's asked term inverted, which only costs a port cycle); the unit benches catch both.
- No layout, flat timing or make signoff ran on this RTL.
