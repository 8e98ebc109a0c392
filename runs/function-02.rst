Run function-02: the merged head's testbench, coverage, mutants and faults
========================================================================

Function-02 ran sign-off's function checks on the head with the row end hold (end-hold-01) and the read order at a
frame start (frame-start-01) merged, whose RTL is the one that make signoff lays out from 5be2966. The mutant run
took 00cba9c, and the coverage and fault runs 3689736; the RTL, the sign-off bench and its cases are the same at
both. Each run had cores of its own beside the layout.

::

   signoff run signoff/ace.toml --only lock,design,bench,mutants -j 6                 (cores 0 to 5)
   PASS  bench        16 of 16 items passed, 52 s
   PASS  mutants      2 of 2 items passed, 374 s
   signoff run signoff/ace.toml --only lock,design,bench,coverage,faults -j 4         (cores 3 to 6)
   PASS  coverage     3 of 3 items passed, 127 s
   PASS  faults       2 of 2 items passed, 68 s
   figures: bench_row_cycles=512 bench_result_latency=20

=============================  =====================================  ===============================
figure                         function-01 and mutants-02             function-02
=============================  =====================================  ===============================
row_cycles (workload)          512                                    512
result_latency (workload)      37                                     20 (18 at the least)
lines, branches                99.33%, 99.05%                         99.34%, 99.06%
mutants, all and control       27 of 30, 18 of 20                     27 of 30, 18 of 20
survivors                      4, 21, 22, 102, 109                    4, 21, 22, 96, 102
=============================  =====================================  ===============================

The draw follows the RTL, so it changed with the merge. Survivors 4, 21, 22 and 102 are those of mutants-02, with the
same reasoning. Survivor 109 is not drawn any more. Survivor 96 is new: it sticks at 0 blob_acc's hold of issues
behind a waiting feature read, the hold that keeps a stream of new labels or write-backs from taking the port slot
that a closed blob's read needs. No run of the bench tells the two apart. As drawn, the mutant clears the hold only
where it drives issue_read: the command itself still waits, so the port makes a read that nothing uses in place of a
pending write-back of the victim record. That write-back could delay a waiting read only if the read's own label were
the victim's, and a closing blob's record is written back at least a row before its close. This is reasoned from the
RTL, not proven. A case with four ADDs to records that are not held in the last group of a row that closes a lone
dot (lone_add_end, written after this run and not kept in the tree) fails with the whole hold condition at 0, because an
ADD then reads the closed blob's record as its own, but passes with the mutant as drawn. The lines that coverage misses include
blob_acc's ADD to a record that is neither held nor the last one written (K_LOAD), as before the merge.

Beside the sign-off checks, on the same commits: make cases-check, the four-state checks (make xcheck), both ECO
copies' case checks and benches (make ci-eco, 16 of 16 each, result_latency 20), and make lone-latency, in which
lone_join_end and lone_join_end_core pass at 23 cycles and lone_group_end (26), lone_pair_end (31) and
lone_merge_end (171), at both rates, fail as the listed miss.

Not run
-------

- Survivor 96 has no test that catches it as drawn, and the sign-off mutant run was not repeated with lone_add_end.
- Gate-level simulation and equivalence are part of make signoff, not of this run.
