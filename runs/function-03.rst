Run function-03: the head with the row update, the core_rate run and the stretch rows apart
==========================================================================================

Function-03 is make ci of 693e9e2 on every core, the head that merges the row update (row-update-01), the ECO
register names (eco-gates-01) and the flow changes of timing-05, with the rows behind a dense stretch that still
overflow at the core's rate moved from the sign-off bench's core_rate run into make stretch-rows. The bench, coverage
and mutants run again, since every run of the bench passes.

::

   signoff run signoff/ace.toml --only lock,design,bench,coverage,mutants -j 7        (cores 0 to 6)
   PASS  bench        16 of 16 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 139 s
   PASS  mutants      2 of 2 items passed, 555 s
   figures: bench_row_cycles=512 bench_result_latency=10 rtl_simulation_s=47.8

=============================  ===============================  ===============================
figure                         function-02                      function-03
=============================  ===============================  ===============================
row_cycles (workload)          512                              512
result_latency (workload)      20                               10
lines, branches                99.34%, 99.06%                   99.34%, 99.05%
mutants, all and control       27 of 30, 18 of 20               27 of 30, 17 of 20
survivors                      4, 21, 22, 96, 102               4, 21, 22, 97, 102, 109
make lone-latency              4 of 8 cases miss (26 to 171)    14 of 14 pass
make stretch-rows              not a target                     8 of 8 fail, listed miss
=============================  ===============================  ===============================

The draw follows the RTL, so it changed with the merge. Survivors 4, 21, 22, 102 and 109 carry the reasoning of
mutants-02. Survivor 97 holds the whole condition of blob_acc's hold of issues behind a waiting feature read at 0,
as its text reads. In the mutated netlist it gates only the issue_read select, as survivor 96 did, so the command
itself still waits. It changes a cycle only where a read that is served from the held record, or that waits on the
victim, meets a command at the head that needs the port, and the port then makes a read that nothing uses in place
of the victim's write-back. A scratch monitor saw no such cycle in the 12 bench runs and 426 further row-end shapes,
and sign-off's mutant binary passed 360 of those shapes. A case of columns closing beside a lone dot at the row end
fails with the whole condition at 0 but passes with the mutant as drawn, like held_close, and was not added. This is
reasoned and probed, not proven, and no better test exists.

In make stretch-rows the eight partly_lit cases fail at the core's rate: sts_row trails rows 0 to 5 of
partly_lit_4_12_28 by 15, 50, 83, 101, 119 and 137 cycles and the pixel FIFO overflows, and partly_lit_10_20_28
trails by 15 to 25 cycles, beyond the 14 to 18 of a row that the model does not hold. partly_lit_16_32_28 and the four
keep_up cases pass in the core_rate run. The label release cases, both ECO copies' case checks and benches (make
ci-eco), the four-state checks and the flow through detailed placement with the floorplan check and sign-off's early
run passed in the same make ci, which took 28 minutes, 11 of them in an optimized Verilator build of the bench for
the case targets. That build now runs without C++ optimization (about 1 minute).

make ci of 859efd3, the same RTL, in a fresh clone with an empty HOME as CI runs it, passed in 17 minutes. Its flow
part placed the head at 45.5% in the floorplan check (1,364,164 um2 of cells, with the ECO allowance and the macros)
and ended detailed placement at WNS -0.068 ns, TNS -0.441 ns, against 45.7% and -0.286 ns, TNS -2.567 ns for
layout-01's RTL.

Not run
-------

- The bench's runs take 47.8 s of simulation together, above the 40 s that sign-off's bench guidance asks for, so the
  gate-level and mutant runs repeat more than they should.
- Gate-level simulation, equivalence and the fault patches are part of make signoff, not of this run.
- Survivor 97 has no test that catches it.
