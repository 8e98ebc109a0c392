Labeler-01: open records and overflow marks by row
==================================================

The labeler missed the interface's latency and throughput promises at its limits in five bench cases (ACE design
review, findings 19 to 23). run_label passed the row-above runs under a run only when the run ended, and it walked
the row above a second time at a row end that dropped runs, to mark the blobs over the dropped span. We changed the
RTL of run_cut, run_label, blob_acc and blob_match, and nothing else (ACE plan, Throughput, Labeler and Label
overflow).

- run_cut sends an open record for a run that goes on past a group with no run end, while its run queue is empty.
- run_label joins and passes the row-above runs under an open record. The record stays in the input buffer until
  the next record of its run replaces it, so it takes no step of its own.
- The mark pass, the MARK command and the dropped-span registers are gone. A dropped run marks every blob with a
  run in its row or the rows next to it, within the frame. The row below marks through its own commands, and the
  closing set of the row swap through a flag that goes with each close to blob_match.

A first version popped each open record in a step of its own. Under 254 teeth the labeler then took 1.5 cycles a
group and throttled run_cut's output to one record in two cycles, so wide_run_teeth left its lone result 25 cycles
after the row update (26 in the latency run). Replacing the open record in the cycle the next one arrives gave 23.

Flow
----

``make ci-flow`` on commit fec7fd9 (synthesis, placement to detail placement, the floorplan and scan check and its
failing case, ``signoff run --early``) passed. The reference is the same stages of route-12, rebuilt from synthesis
on the freeze RTL in an empty build folder (commit 62524a5).

==========================================  ==================  ==================
figure                                      route-12 (rebuilt)  labeler-01
==========================================  ==================  ==================
synthesized cells without buffers           76,729              78,232
synthesized cell area without buffers       1,088,562 um2       1,114,497 um2
placed cells at detail placement            82,080              82,974
placed cell area at detail placement        1,312,825 um2       1,334,531 um2
placed utilization                          44.5%               44.9%
setup WNS at slow, detail placement         -0.004 ns           -0.006 ns
setup TNS at slow, detail placement         -0.015 ns           -0.006 ns
==========================================  ==================  ==================

By unit (``make units`` on both detail-placed databases), run_label grew by 1,070 cells and 17,364 um2, most of it
the 256 flops that keep the mark of a stored close, and run_cut by 128 cells and 2,050 um2. The other units moved by
2,300 um2 in all, which is the spread of a new synthesis and placement.

The worst path at detail placement is in run_label, from the fresh set to the equivalence write data of a spilled
close, a path that the change did not touch::

   Startpoint: u_run_label.fresh[99]$_DFF_PN0_
   Endpoint: u_run_label.eq_wr_data[4]$_DFF_PN0_
              8.111   data arrival time
             -0.006   slack (VIOLATED)

Two earlier runs of the same stages were made on the way. On commit 4847763 the new 256-flop vector was loaded by
the spill strobe itself, and the path from the fresh set to it had +0.016 ns, so its flops now follow fresh_mark
while their label is outside the stored set (commit f73ac36). On commit f73ac36 the early-close path, from seen_cur
to close_valid, came out at -0.488 ns, with a 1.5 ns nand4 and seven rebuffering stages on it. That logic is the
same in fec7fd9, where it has +0.023 ns, so we read the difference as the spread of synthesis on run_label's
longest path and made no change for it. No clock tree, routing or sign-off run was made on this RTL.

.. image:: labeler-01-units.png

Not run
-------

- No routed run and no whole sign-off run on this RTL. Routed figures in the README stay those of release 1.0.
