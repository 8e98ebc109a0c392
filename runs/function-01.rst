Run function-01: the function checks of the head with the three mends of labels, lone results and pairs
=======================================================================================================

Function-01 ran the function checks on 04953d8, the head with the 4-cycle reads of label-rate-02, the row-above limit
of above-limit-01 and the pair take of pairs-01 merged, and with the new cases of the labels, latency and lane_hang
runs (frame_start_core_4, _2, _14, lone_comb_end, lone_comb_end_core, lit_fine_stripes_0, _250, _500). Each of
those cases failed on the head before the mends (9dfb07e), as the three run records give. No layout of this RTL
exists, and make signoff did not run.

Sign-off's function checks, ``signoff run signoff/ace.toml --only lock,design,bench,coverage,mutants -j 4`` on cores
0 to 3::

   PASS  bench        16 of 16 items passed, 95 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  mutants      2 of 2 items passed, 458 s
   figures: bench_power_from_ns=9300 bench_power_to_ns=2.9131e+05 bench_row_cycles=512 bench_result_latency=37
   SIGNOFF PARTIAL ace (not signed off): 5 passed

========================================  ==================================================
check                                     result
========================================  ==================================================
bench (16 runs)                           pass, row_cycles 512, result_latency 37 (a miss)
coverage                                  lines 99.33%, branches 99.05%
mutants                                   27 of 30 (at least 26), control 17 of 20 (at least 14)
ECO benches (make ci-eco)                 16 of 16 on each copy
make label-release                        3 of 3 pass
make lone-latency                         both cases fail, a listed miss (lone_latency)
make cases-check, eco-cases-check         pass; both ECO patches apply with no offset or fuzz
========================================  ==================================================

make lone-latency's dots leave 26, 29, 30, 30, 30 and 30 cycles after their row update for n = 8 to 192 at the
sensor's rate and 26, 29, 34, 34, 30 and 30 at the core's, on the head and on both ECO copies alike.

Survivors
---------

The mutants' draw changed with the RTL. Six survive without a better test:

- 4: u_blob_match.u_div_cx.running left out of reset, and 21: a synchronizer stage of the pixel FIFO left out of
  reset. The top-level bench starts every run from a reset, so a register that its first use sets is never seen;
  the divider's unit bench catches 4.
- 22: a feature memory wrapper's write pin stuck at 0 in the logic of the other half's output.
- 102: run_label's entry_load stuck at 1 in the logic of entry_resolved.
- 103: blob_match's asked term inverted, which costs a feature port cycle and stays inside every bound the bench
  checks; blob_match's unit bench catches it.
- 109: run_label's cr1_valid left out of reset.
