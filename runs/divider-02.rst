Run divider-02: the dividers' start and step paths inside the period
=====================================================================

Divider-02 changes ``div_radix16`` so that no divider path runs two ripple chains from the aperture read register,
and no radix-4 step waits for its differences' carry chains to select its remainder. The quotients, the cycle counts
of every division and every port of ``blob_match`` outside the ratio field of ``rec_data`` with ``rec_valid`` low
are as before. The flow was run through detailed placement only, at 3 threads.

Cause
-----

At global route in timing-05 the worst setup path ran from the aperture read register through the ratio divider's
two start-cycle steps (-1.106 ns, about 8.7 ns of data path), and the centroid dividers' step paths missed on their
data path alone. Each cycle runs two radix-4 steps in a row. A step compares its partial remainder with d, 2d and 3d,
and the three signs select the next remainder. The signs were the top bits of the three differences, and ABC's area
script maps each difference as a ripple of nand2, nand3 and o21ai cells. The second step therefore started only
after the first step's carry chains and select had settled, and in the ratio's start cycle both steps hung on the
read register at the macro's edge. In unit synthesis the start path was the slowest path of ``blob_match``
(6.541 ns), and every other divider path was within 0.4 ns of it.

Change
------

- The ratio takes one step in its start cycle, on the overlap register and the aperture read register, and writes
  the divisor and its triple into registers of its own. The next three cycles take two steps each from those
  registers. The eighth step runs on the divider's registers in the cycle after the count ends, which is the
  record's cycle, and its digit goes straight to the quotient output. The registers hold until the next start, and
  the next start comes at the earliest in the record's cycle, so the quotient stays valid for the record. No cycle
  is added.
- Each radix-4 step of every divider takes its three signs from comparators of its own, each a tree of generate and
  propagate pairs over the 19-bit operands, and keeps only the 16 low bits of its differences, since a selected
  difference is always below d.
- The start step keeps the carry-save row for its 3d candidate, since the triple is formed in that cycle.

The ratio's divisor is now read only in the start cycle, so the steady steps no longer load the read register. The
ratio field of ``rec_data`` with ``rec_valid`` low now shows the ratio's registers with a step applied rather than the
raw shift register; ``res_tx`` reads it only with ``rec_valid``.

Unit timing
-----------

``blob_match`` alone was synthesized by flow/synth.tcl's commands and flow/config.mk's settings (ABC area script,
slow Liberty), with the check for run_label's 25 close registers taken out, since blob_match has none. The netlist
was timed in OpenSTA with the slow Liberty, ideal clocks at 8.695 ns, no wires, test_mode at 0 and inputs at 0 ns.
The figures are data arrival times at the register's D pin.

==================================  =================  ====================  =======================
worst path to                       main (8500a99)     single start step     comparator trees
                                                       (0997ab5)             (9ded5d8)
==================================  =================  ====================  =======================
u_div_ratio from the aperture read  6.541 ns           3.615 ns              3.836 ns
u_div_ratio from its own registers  6.179 ns           6.267 ns              4.948 ns
u_div_cx                            6.291 ns           6.255 ns              4.929 ns
g_cy[0].u_div_cy                    6.331 ns           6.318 ns              5.204 ns
g_cy[1].u_div_cy                    6.330 ns           6.343 ns              5.127 ns
ratio field of rec_data (output)    2.341 ns           3.485 ns              2.920 ns
standard cells                      72,671 um2         71,394 um2            74,145 um2
flops                               512                527                   527
==================================  =================  ====================  =======================

The worst divider path of the head, from OpenSTA::

   Startpoint: g_bank[0].triple_q[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_cy[0].u_div_cy.remainder[3]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      0.306    0.306 ^ g_bank[0].triple_q[0]$_DFF_P_/Q (sg13g2_dfrbpq_1)
      0.000    5.204 ^ g_cy[0].u_div_cy.remainder[3]$_DFF_P_/D (sg13g2_dfrbpq_1)
               5.204   data arrival time
     -0.202    8.493   library setup time
               3.289   slack (MET)

The worst path of ``blob_match`` outside the dividers stays the aperture read register to ``offset_x`` (4.093 ns).
The three dividers together cost 1,474 um2 more than at main in unit synthesis, within the 1,500 um2 allowed. The
single start step saves 1,277 um2 and the 24 comparators cost 2,751 um2. ABC moves the figures of a module by about
0.3 ns from one small RTL change to the next, so the margin below 6.0 ns (0.8 ns) is worth more than any one
difference in the table.

Several other forms were synthesized the same way and not kept. Comparator trees with the old two-step start gave
5.14 to 5.36 ns for 5,609 um2, trees in the first step only 5.38 to 5.66 ns for 2,556 um2, and Sklansky adders in
place of the ripple differences (with the single start step) 6.02 to 6.24 ns, since ABC maps their carries as
ripple chains again.

Flat synthesis
--------------

``ace`` was synthesized whole by flow/synth.tcl at main and at the head, and timed the same way, once as written
and once after OpenROAD's remove_buffers, which the floorplan stage also runs (REMOVE_ABC_BUFFERS). ABC's buffers
make the first reading slow; the second has no buffers on long fanouts.

===========================  ===========  ===========  ================  ================
worst path to                main         head         main, no buffers  head, no buffers
===========================  ===========  ===========  ================  ================
u_div_ratio, aperture read   12.391 ns    5.359 ns     7.962 ns          4.043 ns
u_div_ratio, any register    12.391 ns    10.933 ns    7.962 ns          7.111 ns
u_div_cx                     11.505 ns    10.525 ns    8.023 ns          6.511 ns
g_cy[0].u_div_cy             11.012 ns    11.702 ns    7.743 ns          7.788 ns
g_cy[1].u_div_cy             11.159 ns    11.154 ns    7.683 ns          7.387 ns
===========================  ===========  ===========  ================  ================

In the flat netlist the start path keeps its gain, but the step paths keep only part of theirs, and g_cy[0] none:
its worst path passes 42 logic cells, mostly nand2 and nand3 in chains. ABC's area script recovers area on every
cone up to the slowest arrival of the whole netlist, so in ``ace`` it can map the comparators back into chains
wherever its own delay model still sees slack. The unit figures above therefore hold only while the dividers are
the slowest cones of the module, as they are in ``blob_match`` alone.

Detail placement
----------------

The flow ran from synthesis through detailed placement (make flow-detail) on 3 threads on cores 0 to 2, for main,
for 0997ab5 (the single start step alone) and for the head, each in a folder of its own. The flow keeps 8 threads,
so these are three placements at another thread count, not the CI's. Main's WNS (-0.068 ns) equals the one that
function-03 read at detailed placement on 8 threads. The divider paths were read on each detail database with the
flow's libraries, SDC and placement parasitics, ideal clocks, at slow.

==================================  ====================  ====================  ====================
worst path to (slack, arrival)      main (8500a99)        single start step     head (9ded5d8)
==================================  ====================  ====================  ====================
u_div_ratio from the aperture read  -0.058 ns, 8.117 ns   +2.719 ns, 5.360 ns   +2.418 ns, 5.657 ns
u_div_ratio, any register           -0.058 ns, 8.117 ns   -0.034 ns, 8.123 ns   -0.074 ns, 8.142 ns
u_div_cx                            -0.068 ns, 8.143 ns   -0.066 ns, 8.083 ns   -0.021 ns, 8.042 ns
g_cy[0].u_div_cy                    -0.026 ns, 8.123 ns   -0.065 ns, 8.163 ns   -0.185 ns, 8.259 ns
g_cy[1].u_div_cy                    -0.049 ns, 8.112 ns   -0.254 ns, 8.336 ns   +0.020 ns, 8.069 ns
WNS, TNS                            -0.068, -0.441 ns     -0.254, -3.493 ns     -0.185, -1.469 ns
design area                         2,511,399 um2         2,505,863 um2         2,507,839 um2
==================================  ====================  ====================  ====================

At detail placement the start path gains 2.4 to 2.8 ns in both changed netlists. The ratio's last step now lies
between its registers and res_tx's output register, with +3.178 ns of slack on the head (4.827 ns of data path).
The step paths gain nothing. Repair leaves every one of them within 0.26 ns of failing in all three placements, and
the worst path of the design is a cy step path in both changed ones. The comparators' 1.1 to 1.4 ns in unit
synthesis is lost in the flat mapping described above. A step path still needs about 8.1 ns of data path after
placement, so with the clock skew of timing-05 it can be expected to miss again at global route.

Cycles
------

No cycle is added. The ratio still starts two cycles after the feature word and its quotient is read in the
record's cycle, six cycles after the word, as are the centroids'. In the bench the worst result latency is 10
cycles (``FIGURE result_latency 10``), and make lone-latency gives 6, 7 and 10 cycles after the row update, as
before. With res_ready high a closed blob is still taken every 4 cycles (make label-release).

Tests
-----

- ``make bench CORES=3``: 16 of 16, row_cycles 512, result_latency 10.
- ``make label-release``: 3 of 3 pass. ``make lone-latency``: 14 of 14 pass. ``make cases-check``: the cases are the
  model's.
- ``make divider-check`` (new): the unit bench div_radix16_tb at seeds 1 to 3 (5,769 divisions each, the ratio's
  divisor now driven only in its start cycle), blob_match_tb at seeds 1 to 3 (about 4,600 results each, with
  res_tx and the kit's aperture SRAM model) and div_radix16_sweep_tb, which checks the ratio's form and both centroid
  forms against integer division: every operand pair whose quotient fits at 8 quotient and 6 divisor bits (637,952
  divisions) and at 12 and 4 bits (610,304), and 300,000 random pairs at 16/16 and 20/16 bits. All pass.
- ``make divider-check-bad``: with the compares' carry in removed, every part of make divider-check fails. A ratio
  whose last digit came from the second step failed blob_match_tb (wrong ratio fields from cycle 524 on).
- ``make equiv EQUIV_REF=main`` now also proves the divider's two centroid forms (16 bits with the held quotient,
  20 bits) cycle-equivalent to main's: 406 and 404 cells, with group_fifo and run_cut as before. The ratio's form is
  not covered, since its registers hold other values from cycle to cycle. The same proof against a copy with the
  carry in removed left 68 of 406 cells unproven.
- ``taskset -c 0-2 signoff run signoff/ace.toml --only lock,design,bench,coverage,mutants --out build/so-cm``:
  SIGNOFF PARTIAL with 5 passed, lines 99.34% and branches 99.05%, mutants 27 of 30 and control 17 of 20, the
  survivors 4, 21, 22, 97, 102 and 109 as at main. Nothing of div_radix16 or blob_match is uncovered.

Not run or open
---------------

- Nothing past detailed placement, and that only at 3 threads. The tree, global route and the ratio start path's
  slack with real clocks were not run.
- ``make equiv-bad`` fails at main and at the head: group_fifo has gained a port (head_second_lit_gate) since
  ed743a4~1, so the proof stops at equiv_make with no count of unproven cells and the target's grep finds no line.
- The ratio's start-step form has no equivalence proof against main; it is covered by the sweep, both unit benches
  and the bench.
- make xcheck, the power-up runs, gate-level simulation and the ECO copies' benches were not run. No ECO patch
  touches div_radix16, and this run changed no line of blob_match.
