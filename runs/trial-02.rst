Run trial-02: the head after the 6-cycle record, from synthesis to the post-route repair
========================================================================================

Trial-02 took the head's RTL after label-rate-01 through the flow in the frozen outline, to see whether the
radix-16 dividers and the paths around them close at 115 MHz before a make signoff. Each start was stopped once its
worst paths were read, and the RTL was mended before the next; no start reached the final database, and no sign-off
check ran on any of them. The flow is that of each commit: placement on 8 threads, the back end on 12 threads on
cores 3 to 14 (trial-02a's placement on cores 0 to 2).

Stages
------

=====================  ============================  ============================  ============================
stage                  trial-02a (a4b5183 RTL)       trial-02b (aac0287 RTL)       trial-02 (7a63ee7 RTL)
=====================  ============================  ============================  ============================
detail placement       -1.250 ns, 2,475,259 um2      -0.612 ns, TNS -6.0 ns,       -0.012 ns, TNS -0.012 ns,
                                                     2,488,316 um2                 2,474,261 um2
tree, after repair     not run                       -0.759 ns, TNS -9.0 ns        -0.044 ns, TNS -0.092 ns
global route           not run                       stopped                       -3.213 ns before repair,
                                                                                   -0.582 ns, TNS -193.0 ns
                                                                                   after; no overflow
detailed route         not run                       not run                       0 violations, 0 antenna
repair (extracted)     not run                       not run                       -1.375 ns, TNS -93.5 ns at
                                                                                   its start; -1.192 and -1.202
                                                                                   after rounds 1 and 2; stopped
=====================  ============================  ============================  ============================

Trial-01, with the 10-cycle record, read +0.002 ns at detail placement, -0.157 ns after the tree, -0.434 ns after
global routing and -0.794 ns at the repair's start. Areas are the flow's design area, macros included.

Paths read, and what was changed
--------------------------------

- Trial-02a: run_cut's take register through the room test and the group FIFO's pop into its count and write index
  (-1.250 ns, about 55 gates with almost no wire), and the dividers' two chained radix-4 steps: cy -0.452 ns from
  the area register with 0.5 ns of fanout buffers, cx -0.327 ns, the ratio -0.191 ns through its start multiplexer.
  Mended by run_cut's registered record count and free-record test, the group FIFO's decisions formed for both
  outcomes of the pop (make equiv proves both cycle-equivalent), and by divider-01 (steps on registers alone, 3 x
  the divisor in registers, the ratio's numerator loaded ahead).
- Trial-02b: the pixel FIFO's read multiplexer through the THRESHOLD compare and the merge decision into the group
  FIFO's write index and count (-0.759 ns after the tree). Mended in 7a63ee7: the merge test compares with the row's
  threshold alone, and the next count and write index are formed for each outcome of the merge test and the pop.
- Trial-02: at the repair's start the worst paths were blob_match's record: the aperture record's expected
  centroid through the 21-bit offset subtraction (mapped as a ripple chain) into res_tx's entries (-1.375 ns, 62
  endpoints), and the select of blob_acc's feature word multiplexer, which fans out to all 128 bits, through the
  aperture field into the aperture macro's enable (-1.304 ns); then run_label's fresh label (-0.741 ns) and its
  labeler paths (-0.2 to -0.5 ns), which trial-01's later stages closed. Sizing in the repair's rounds took the
  record paths only to -1.192 ns. Mended in 4672711: the x offset comes from a register, the y offset adds cy's last
  digit to a registered difference of its upper digits, and blob_acc gives the aperture field with a select of its
  own (the bench prints the same lines as before).

Trial-03 starts from 4672711's RTL.
