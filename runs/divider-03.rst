Run divider-03: the dividers' radix-4 steps mapped alone in synthesis
=====================================================================

Divider-03 moves each radix-4 step of ``div_radix16`` into a module of its own, ``div_radix4_step``, and
flow/synth.tcl keeps that module whole through ABC and flattens it into its divider after mapping. The quotients, the
cycle counts and every register name are as on divider-02. Every divider path now has +0.40 ns of slack or more at
detailed placement, against -0.185 ns on divider-02, but the target of +1.0 ns is not reached. The flow was run
through detailed placement only, on 4 threads.

Cause
-----

In unit synthesis of blob_match the comparator trees of divider-02 took every divider path to 5.20 ns at slow, but
in synthesis of ace they came back as chains. The flow's ABC script (ABC_AREA) maps the whole netlist at once with
no delay target and then recovers area on every cone up to the slowest arrival of that netlist. In ace that arrival
lies far above the dividers' own, so the comparators and the differences were mapped as nand2, nand3 and o21ai
chains, and after placement a step path still needed about 8.1 ns of data path.

Change
------

- ``div_radix4_step`` holds one step: the partial from the remainder and two numerator bits, the three comparators
  and the three differences against d, 2d and 3d, the remainder select and the two digits. Its only parameter is
  DIVISOR_BITS, which is 16 in all four dividers, so all eight instances in ace are the same module. It sits in
  rtl/div_radix16.sv, so the unit benches, the sweep and make divider-check-bad take it with the divider.
- flow/synth.tcl marks every copy that slang makes of the step (``div_radix4_step$ace...``) keep_hierarchy before
  flattening. ABC then maps the step alone, and its area recovery stops at the step's own critical path. After ABC
  the mark is taken off and ``flatten`` puts the mapped cells back into their divider. The netlist therefore has the
  same modules as before (ace and xsort_cmp), and xsort_cmp stays whole.
- The merge of slang's copies into one module now proves each copy equal to the one kept first (equiv_make,
  equiv_simple, equiv_status -assert). The merge used to take the first copy on trust, so a parameter that made
  copies differ would have gone unseen. In ace all 48 copies of xsort_cmp and all 7 further copies of the step pass.

The check was seen to fail on two bad inputs, both in a small design with two step instances run through the same
lines of synth.tcl. With DIVISOR_BITS of 16 and 12 it stops at equiv_make ("Can't match gold port
\`remainder_next_gold' to a gate port"). With one inverter deleted from the second copy it stops at equiv_status
with 17 of 192 cells unproven. Two equal copies pass with 192 of 192.

Synthesis
---------

ace was synthesized by make flow-synth and its netlist timed in OpenSTA with the slow Liberty, ideal clocks at 8.695
ns, no wires, test_mode at 0 and inputs at 0 ns. The figures are data arrival at the register's D pin, once as
written and once after remove_buffers, which the floorplan stage also runs.

===============================  ===============  ===============  ===================  ===================
worst path to                    divider-02       divider-03       divider-02,          divider-03,
                                                                   no buffers           no buffers
===============================  ===============  ===============  ===================  ===================
u_div_ratio, any register        10.933 ns        5.472 ns         7.111 ns             6.737 ns
u_div_ratio, aperture read       5.359 ns         5.231 ns         4.043 ns             3.991 ns
u_div_cx                         10.525 ns        5.392 ns         6.511 ns             6.742 ns
g_cy[0].u_div_cy                 11.702 ns        5.352 ns         7.788 ns             6.708 ns
g_cy[1].u_div_cy                 11.154 ns        5.352 ns         7.387 ns             6.709 ns
aperture read to any register    6.014 ns         5.888 ns         4.026 ns             4.013 ns
===============================  ===============  ===============  ===================  ===================

synth_stat gives 2,845,372 um2 for divider-02 and 2,774,468 um2 for divider-03. The difference is almost all ABC's
buffers (buf_4, buf_8 and buf_16 fall by 2,623 cells), since ABC buffers the flat netlist against a shorter
critical path now. Without buffers the standard cells come to 1,063,034 um2 and 1,059,999 um2, and the flop count
stays at 11,377.

Detailed placement
------------------

make flow-detail ran on cores 3 to 6 with FLOW_THREADS=4, for divider-02 (bda8d05) and for divider-03, each from
its own synthesis. Divider-02's figures equal those of its 3-thread run. The divider paths were read on each detail
database with the flow's libraries, SDC and placement parasitics, ideal clocks, at slow, and WNS, TNS and area come
from the detail stage's log.

==================================  =======================  =======================
worst path to (slack, arrival)      divider-02               divider-03
==================================  =======================  =======================
u_div_ratio, any register           -0.074 ns, 8.142 ns      +0.568 ns, 7.487 ns
u_div_ratio, aperture read          +2.418 ns, 5.657 ns      +2.286 ns, 5.753 ns
u_div_cx                            -0.021 ns, 8.042 ns      +0.402 ns, 7.610 ns
g_cy[0].u_div_cy                    -0.185 ns, 8.259 ns      +0.666 ns, 7.431 ns
g_cy[1].u_div_cy                    +0.020 ns, 8.069 ns      +0.398 ns, 7.665 ns
worst path outside the dividers     -0.034 ns                +0.013 ns
WNS, TNS                            -0.185, -1.469 ns        +0.013, 0.000 ns
hold at fast (before any repair)    -0.663 ns                -0.666 ns
design area                         2,507,839 um2            2,506,754 um2
==================================  =======================  =======================

The worst path outside the dividers is u_span_fill.map_word[1032] on divider-02 and u_run_label.close_row[15] on
divider-03. The resize stage's repair_timing stops at zero slack, and divider-02 leaves 231 endpoints and divider-03
85 within 0.1 ns of it, so these figures show only that no other path got worse beyond that.

The step paths gain 0.4 to 0.85 ns but stay about 0.6 ns short of +1.0 ns. On the worst cx path each step still
passes 17 nand2 and nand3 levels before its remainder select, which the placer's buffers (sg13g2_buf_1) then fan out
to the 16 multiplexers in about 0.8 ns::

   0.505    0.505 ^ u_blob_match.u_div_cx.remainder[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.530    2.949 ^ _244030_/Y (sg13g2_o21ai_1)
   0.479    3.428 ^ place36046/X (sg13g2_buf_1)
   0.274    3.702 ^ place36045/X (sg13g2_buf_1)
   0.182    6.150 ^ _244541_/Y (sg13g2_nand2_2)
   0.330    6.479 ^ place33737/X (sg13g2_buf_1)
   0.329    6.808 ^ place33735/X (sg13g2_buf_1)
   0.251    7.608 ^ _224531_/Y (sg13g2_a22oi_1)
            7.610   data arrival time
            0.402   slack (MET)

Inside the step ABC still relaxes the comparators to the step's slowest cone, the 16-bit differences, and repair
does not work on paths with positive slack.

Two further forms were synthesized and placed the same way and not kept:

===============================================  ===================  =======================  ===============
form                                             synthesis, worst     detail, worst divider    design area
                                                 divider path         slack and WNS
===============================================  ===================  =======================  ===============
steps mapped by ABC's delay script (abc_speed)   5.789 ns             +0.151 ns, -0.013 ns     2,504,887 um2
differences as Sklansky trees, area script       6.071 ns             +0.013 ns, -0.025 ns     2,511,598 um2
===============================================  ===================  =======================  ===============

ECO and determinism
-------------------

make eco-src ran for eco1 and eco2. The netlist difference (make eco-patch) needs the routed base's dump (eco-dump
reads build/flow_back/final/ace.odb), and this clone has no routed base, so it was not run. Instead:

- Two syntheses of the same RTL (build/flow and build/flow-again) wrote byte-identical netlists.
- make eco-synth ECO=eco2, whose patch changes blob_match, ran flow/synth.tcl on the patched copy. Every net and
  register name under the four dividers, the flattened step nets (``g_step[0].u_step.remainder_next`` and so on)
  among them, is the same set as in the base's netlist. The 30 register names that differ are the ECO's own, in
  blob_acc and label_combine. The steps' mapped cells have numbered names (``_244030_``), like every other
  combinational cell. eco_patch.py pairs registers, macros and kept modules by name and matches that logic by
  simulation, so it does not depend on those numbers.
- The register names of divider-03's netlist are the same 11,377 as divider-02's.

Tests
-----

- make divider-check: pass (unit bench at seeds 1 to 3, 5,769 divisions each, blob_match_tb at seeds 1 to 3, about
  4,600 results each, and the sweeps at 8/6, 12/4, 16/16 and 20/16 bits). make divider-check-bad: every part fails as
  it must, sweep-8-6 among them.
- make bench CORES=3: 16 of 16, row_cycles 512, result_latency 10. make lone-latency: 14 of 14 pass, at 6, 7 and 10
  cycles as before. make cases-check: the cases are the model's.
- make equiv EQUIV_REF=origin/divider-02: passes, the divider's centroid forms with 229 and 227 cells, the step
  inlined. The proof flattens the RTL, which carries no keep_hierarchy, so the new module is covered in those two
  forms. The ratio's form is still not covered.
- make equiv EQUIV_REF=origin/main fails in both divider forms, with 32 and 36 cells unproven. All of them are the
  internal wires start_shift and start_remainder, which main drives from the steady steps and divider-02 ties to 0
  where there is no start step. The outputs are proven. Divider-02's own head fails the same way (374 and 368
  proven, 32 and 36 unproven), so the pass that divider-02 recorded against main does not hold for its final commit.
- make flow-check and make flow-check-bad on the detail database: pass, 32 chains holding all 11,377 scan flops.
  make flow-early (signoff run --early): SIGNOFF PARTIAL with lock, constrained, exceptions and sdc passing.

Not run or open
---------------

- The divider paths stay at +0.40 ns and do not reach +1.0 ns at detailed placement. With the clock skew of
  timing-05 they may miss again at global route.
- Nothing past detailed placement: the tree, global route and sign-off were not run.
- The ECO netlist difference, since no routed base exists here. make eco-synth ECO=eco1 was not run.
- Coverage, mutants, make xcheck, gate-level simulation and the power-up runs were not run. No line of blob_match
  changed.
