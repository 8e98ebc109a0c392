Mutants-01: tests for the surviving mutants
===========================================

Release 1.0's mutants check left eight survivors, four in the control draw that had never been studied. The bench
now has two new tests and a corrected reload, the label pool cases, and a proof for one survivor. No RTL, constraint,
flow script or database changed, so route-12, eco1-05 and eco2-04 stand as recorded.

The runs below were made on commit b773af0, with ``signoff run ... --only lock,design,bench,coverage,mutants
--record`` for signoff/ace.toml, ace_eco1.toml and ace_eco2.toml on cores 0 to 6. Each recorded its four bench
figures, which equal those in runs/signoff.csv, so the file did not change. The reference is the same run of
signoff/ace.toml on commit bea57f2, the bench of release 1.0.

What changed in the bench
-------------------------

- reset_core, reset_pix and reset_both end with eight trials of their own reset at the minimum length across the
  pixel input. Beats offered from three clk_pix edges before the assertion up to edge 2 after the release must not
  be taken, and a lone beat at edge 4 must be (ACE interface, Resets). With no band, blob or result, sts_busy shows
  a beat in the pixel FIFO.
- The reloads after a pixel reset carry the aperture records as well as the edge records and band starts, as ACE
  interface, Resets asks of the host after either reset. They carried edge records and band starts only.
- pkt_ready may be high at clk_core edges 1 to 4 after a pixel reset is asserted, since the interface gives pkt_ready
  low from edge 3 or 4. The bench allowed only edges 1 to 3.
- The labels run takes label_pool after its own case. The pool runs out in a row that still has room for runs,
  with 100 merge losers held, and 18 of the row's 70 new runs are dropped. Results, overflow marks and sts_err are
  checked exactly against the model, which now decides which runs find no label.
- label_pool_lone and label_pool_rows are cases of the same kind within every rule of the interface. They run as
  tests of their own in ``make label-overflow`` (tests/label_overflow/run.sh), outside the sign-off bench.
- ``make proof`` (tests/formal/run.sh) runs a k-induction proof on run_label for survivor 99.

Results
-------

==============================  ==================  ==================
figure                          release 1.0 bench   mutants-01
==============================  ==================  ==================
mutants, all modules            26 of 30            26 of 30
mutants, control logic          16 of 20            18 of 20
lines covered                   99.02% (1519)       99.15% (1521)
branches covered                98.27% (625)        98.43% (626)
bench runs                      12 pass             12 pass
RTL simulation time             9.4 s               12.4 s (40 s allowed)
==============================  ==================  ==================

Both ECO configurations pass their bench with the same mutant figures (26 of 30 and 18 of 20, the same six
survivors). ECO 1's coverage equals the base's, and ECO 2 covers 99.16% of its lines (1,534 of 1,547) and 98.44% of
its branches (630 of 640).

::

   PASS  bench        16 of 16 items passed, 35 s
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 233 s
           note: survivor 2 (all): rtl/div_radix4.sv:105: u_blob_match.u_div_cx.running is never reset
           note: survivor 19 (all): rtl/sram_1p_512x64.sv:13: u_blob_match.u_div_cx.u_step_gate.clk inverted at pin A_CLK of u_blob_match.u_mem_aperture.u_macro
           note: survivor 21 (all): rtl/sync_2ff.sv:12: u_pix_fifo.u_sync_rd_ptr[1].u_sync.stage2 is never reset
           note: survivor 22 (all): rtl/sram_1p_256x64.sv:17: u_blob_acc.u_mem_feature_hi.wr stuck at 0 in '~wr', in the logic of u_blob_acc.u_mem_feature_lo.macro_dout
           note: survivor 99 (control): rtl/run_label.sv:891: '~entry_load[i]' stuck at 1, in the logic of u_run_label.entry_resolved
           note: survivor 102 (control): rtl/run_label.sv:597: u_run_label.cr1_valid is never reset
   SIGNOFF PARTIAL ace (not signed off): 5 passed; not applicable: record; ...

mutants.csv gives ``95,control,caught,test=labels`` and ``105,control,caught,"test=reset_core,seed=1"``.

Each new test was first seen failing on its mutant in a bench built with the mutants check's own Verilator command
lines on its mutated design, with the new tb/ace_tb.sv::

   bench +verilator+seed+1 +verilator+rand+reset+1 +test=labels +period_ns=8.695 +signoff_mutant=95
   BENCH FAIL at 712000.000 ns (core cycle 81877): watchdog: test labels, case label_pool still running at 712000 ns

   bench +verilator+seed+1 +verilator+rand+reset+1 +test=reset_core +seed=1 +period_ns=8.695 +signoff_mutant=105
   BENCH FAIL at 277650.237 ns (core cycle 31928): core reset at 2.87 ns into a clk_pix cycle: a beat offered during the reset or at edge 1 or 2 after its release was taken

reset_pix and reset_both failed the same way on mutant 105, and all three passed with no mutant.

Survivor 99
-----------

``make proof`` passed in 16 s::

   SBY 20:57:24 [build/formal/run_label] summary: engine_0 did not produce any traces
   SBY 20:57:24 [build/formal/run_label] summary: successful proof by k-induction.
   SBY 20:57:24 [build/formal/run_label] DONE (PASS, rc=0)
   PROOF PASS

On a temporary copy with the pop's clear of the resolved flag removed from run_label it ended ``DONE (UNKNOWN,
rc=4)`` with a failed assertion and ``PROOF FAIL``, and with an assertion of a reachable state added it ended
``DONE (FAIL, rc=2)`` and ``PROOF FAIL``. The mutants check still lists 99, because its own proof does not decide
in its time. The other five survivors were run against directed resets and the reset runs with seeds 1 to 5 in a
scratch copy of the bench that compared every port output, which is not kept (ACE plan, Verification).

Misses after a dropped run
--------------------------

``make label-overflow`` fails on both of its cases::

   BENCH FAIL at 59815.437 ns (core cycle 6878): lone result of last row 1 left 225 core cycles after the row update (24 allowed)
   LABEL OVERFLOW FAIL label_pool_lone
   at the watchdog: sts_row 5, sts_err 0x43, busy 1, 4 packet words sent, 0 queued, 1 band starts, 3072 beats driven, 115 results
   BENCH FAIL at 353600.000 ns (core cycle 40662): watchdog: test label_pool_rows, case label_pool_rows still running at 353600 ns
   LABEL OVERFLOW FAIL label_pool_rows

and passes on label_pool (``tests/label_overflow/run.sh label_pool``, LABEL OVERFLOW PASS). The same script in
each ECO's copy (build/eco/ecoN/src, from ``make eco-src``) gave the same lines on the ECO's RTL. A probe bench, not kept,
timed the row end of label_pool_lone: the row update at core cycle 2969, the row end at run_label at 2978, the walk
over all 128 runs of the row above for overflow marks until 3178, the row swap and close at 3179 and 3180, and the
second beat at 3194. The walk is not in the plan's latency budget or its feature-port bound. Both misses stand in
signoff/pending (label_overflow) and are findings 19 and 20 of the ACE design review.

Not run
-------

- No make signoff or flow stage ran for this record. The label pool cases are not in the sign-off bench, so gate
  simulation in a whole sign-off run does not see them.
- The label overflow script and the proof run RTL only, on one seed.
