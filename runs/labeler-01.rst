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

Function
--------

``signoff run ... --only lock,design,bench,coverage,mutants --record`` ran for signoff/ace.toml, ace_eco1.toml and
ace_eco2.toml on cores 7 to 14, on commit 9e91b11 with the RTL of fec7fd9. Each recorded its four bench figures,
which equal those in runs/signoff.csv, so the file did not change. The reference is mutants-01 on commit b773af0.

==============================  ==================  ==================
figure                          mutants-01          labeler-01
==============================  ==================  ==================
mutants, all modules            26 of 30            26 of 30
mutants, control logic          18 of 20            18 of 20
lines covered                   99.15%              99.28%
branches covered                98.43%              98.92%
bench runs                      12 pass             12 pass
RTL simulation time             12.4 s              11.7 s (40 s allowed)
row_cycles, result_latency      512, 22             512, 22
==============================  ==================  ==================

The change gave a new draw. Its first run, on commit 05bdc4b with the cases of the labeler's limits only, caught 25
of 30 and 16 of 20 and covered 99.02% of the lines and 98.31% of the branches::

   FAIL  mutants      1 of 2 items passed, 220 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 29 (all): rtl/label_first3.sv:56: u_run_label.u_first_closing.level[6].node_index[1128] stuck at 0
           note: survivor 98 (control): rtl/blob_acc.sv:249: u_blob_acc.write_hold stuck at 0 in '~write_hold', in the logic of u_blob_acc.port_free
           note: survivor 103 (control): rtl/blob_match.sv:87: u_blob_match.close_take stuck at 1 as the condition of 'if (close_take) begin', in the logic of u_blob_match.row_mark

The cases first3_rank, close_merge and mark_backlog were written for these three, and find_hop and big_blob for the
find that takes a second read and the holds of area and overlap, which no case reached once the mark pass, whose
finds came after the row's unions, was gone. frame_drop came last, for the frame starts of both mark paths (ACE plan,
Verification). On the final bench::

   PASS  bench        16 of 16 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 49 s
   PASS  mutants      2 of 2 items passed, 239 s
           note: survivor 2 (all): rtl/div_radix4.sv:105: u_blob_match.u_div_cx.running is never reset
           note: survivor 19 (all): rtl/sram_1p_512x64.sv:13: u_blob_match.u_div_cx.u_step_gate.clk inverted at pin A_CLK of u_blob_match.u_mem_aperture.u_macro
           note: survivor 21 (all): rtl/sync_2ff.sv:12: u_pix_fifo.u_sync_rd_ptr[1].u_sync.stage2 is never reset
           note: survivor 22 (all): rtl/sram_1p_256x64.sv:17: u_blob_acc.u_mem_feature_hi.wr stuck at 0 in '~wr', in the logic of u_blob_acc.u_mem_feature_lo.macro_dout
           note: survivor 100 (control): rtl/run_label.sv:871: '~entry_load[i]' stuck at 1, in the logic of u_run_label.entry_resolved
           note: survivor 104 (control): rtl/run_label.sv:593: u_run_label.cr1_valid is never reset

Both ECO copies give the same mutant figures and survivors. ECO 1 covers the same lines and branches in 12.4 s of
RTL simulation, and ECO 2 covers 99.29% of its lines and 98.93% of its branches in 13.2 s. A run of all three on
commit 9ed74ea, before first3_rank_high, caught 25 of 30 on ECO 2: its draw puts mutant 29 on the third pick of
labels 72 to 75 (node_index[1080]) where the base's is on 64 to 67. first3_rank_high fails on it on ECO 2's mutated
netlist (``case first3_rank_high: 79 results, 79 expected, 1 missing, 1 unexpected``) and passes without it. ``make proof`` passes on the new run_label in 16 s, and fails on a copy with the pop's clear of the
resolved flag removed (``DONE (UNKNOWN, rc=4)``, ``PROOF FAIL``). ``make xcheck`` passes.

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
- Gate simulation of the new cases, which only a whole sign-off run makes.
- ``make power-up``, written in this run's work, fails on span_fill's partial map after power-up (ACE design review,
  finding 31), which the labeler change does not touch.
