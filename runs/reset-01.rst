Reset-01: span_fill's partial map on the path reset
===================================================

span_fill keeps the apertures of the group in progress in partial_ap, eight pixels of 9 bits, across the cycles in
which the group waits for its crossings. The register had no reset and was cleared only at a row end. After power-up
the initial reset left it at its power-up value, and every pixel of the first row's first group that no crossing
reached took that value as its aperture. A lit pixel there gave its blob an aperture that the map does not have
(ACE design review, finding 31). A path reset (rst_path_core_n, which either reset asserts) in mid-row leaves the
abandoned row's apertures in the same flops for the next row. We read that case from the RTL; no bench case shows it.

We moved partial_ap into a block of its own with an asynchronous reset on span_fill's rst_n that clears it to zero.
The clear at a row end and the update in every other cycle are as before, and no other RTL changed. Neither ECO
patch touches span_fill, and both apply to the new RTL without offset or fuzz.

The power-up check
------------------

``make power-up`` (tests/power_up/run.sh) runs first3_rank and label_pool first in their tests, straight after the
initial reset. It passed ``+verilator+rand+reset+1`` to the bench, which in Verilator sets every bit to one rather
than drawing it, so seeds 1 to 3 ran the same state. It now passes ``+verilator+rand+reset+2``, which draws every
register and memory bit from the seed, and ``RESET_FILL=1`` keeps the all-ones state. On the RTL before the fix the
check failed at every seed in both forms. With all ones, seed 1 of first3_rank gave::

   BENCH FAIL at 52806.461 ns (core cycle 6072): case first3_rank: 71 results, 71 expected, 1 missing, 1 unexpected
     missing: 0002000000000018000000000c000000 (last row 2, area 12, apertures 0/0)
     unexpected: 0002800080000018000000000c0001ff (last row 2, area 12, apertures 511/0)
   POWER UP FAIL latency-first3_rank-1

=============================  =======================  =======================  ======================
make power-up                  before, all ones         before, random           after, random
=============================  =======================  =======================  ======================
commit                         29ffcf6                  a18a63f                  a29d9d3
latency, first3_rank, seed 1   fail, aperture 511       fail, apertures 76/143   pass
latency, first3_rank, seed 2   fail, aperture 511       fail, aperture 294       pass
latency, first3_rank, seed 3   fail, aperture 511       fail, apertures 40/102   pass
labels, label_pool, seeds 1-3  fail, aperture 511       fail, same apertures     pass
=============================  =======================  =======================  ======================

On a29d9d3 the check also passes with ``RESET_FILL=0`` and ``RESET_FILL=1``.

Other registers without a reset
-------------------------------

We read every register of rtl/ that has no reset. All of them except partial_ap are read only while a valid flag
or pointer of their own, which is reset, shows them written: the queues of span_fill, xsort, edge_step, blob_acc
and run_cut, the pipeline and command registers of run_cut, run_label, blob_acc and blob_match, the packet and
pixel input registers, the FIFO words, the divider datapath and the SRAM read registers. run_label's stored_mark is
the one other case. It follows fresh_mark, which is reset, in every cycle while its label is outside the stored
set, and it is read only for a stored label, so it holds no power-up value by the time it is read. We found no
other register that needs a reset.

As a wider trial we ran every one of the 23 tests of the bench, each with its own case first, from a random state
at Verilator seeds 1 to 3 on a29d9d3 (69 runs of the power-up build with ``+test=NAME``). All 69 passed. This trial
is not a make target.

Function figures
----------------

``taskset -c 0-5 signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 6 --record`` ran for
ace, ace_eco1 and ace_eco2, one after the other, on commit a29d9d3, after ``make eco-src`` for each ECO. Every check
passed. Each run recorded its four bench figures (row_cycles 512, result_latency 22, power window 9,300 to 291,311
ns), which equal those in runs/signoff.csv, so the file did not change. The reference is labeler-01 on commit
9e91b11.

==============================  ============  ============  ============  ============  ============  ============
figure                          ace,          ace,          ECO 1,        ECO 1,        ECO 2,        ECO 2,
                                labeler-01    reset-01      labeler-01    reset-01      labeler-01    reset-01
==============================  ============  ============  ============  ============  ============  ============
mutants, all modules            26 of 30      26 of 30      26 of 30      26 of 30      26 of 30      26 of 30
mutants, control logic          18 of 20      18 of 20      18 of 20      18 of 20      18 of 20      18 of 20
lines covered                   99.28%        99.28%        99.28%        99.28%        99.29%        99.29%
branches covered                98.92%        98.92%        98.92%        98.92%        98.93%        98.93%
RTL simulation time             11.7 s        12.2 s        12.4 s        12.2 s        13.2 s        10.0 s
==============================  ============  ============  ============  ============  ============  ============

The base covers 1,526 of 1,537 lines and 644 of 651 branches. The survivors are the six of labeler-01 (2, 19, 21,
22, 100 and 104) in all three runs. The runs report no cell count, since the size check was not among them.

``make cases-check``, ``make xcheck`` and ``make proof`` pass on a29d9d3, and ``make ci-eco`` passes with both
copies' cases checked against their own models.

Not run
-------

- Synthesis, the flow and the whole sign-off run. The 72 flops of partial_ap now take a reset, and neither the
  cell count nor timing was measured.
- Gate simulation and the RTL-to-netlist match (rtl), which need a netlist of this RTL.
- A bench case with a path reset in mid-row whose next row starts with a lit pixel before its first crossing, since
  tb/ is locked.
