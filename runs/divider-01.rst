Run divider-01: shallower step paths in blob_match's three dividers
===================================================================

Divider-01 is RTL work on ``div_radix16`` and ``blob_match`` that takes logic off the dividers' step paths, with
the 6-cycle record and every port of ``blob_match`` kept cycle for cycle. Only blob_match alone was synthesized and
timed here. Nothing was placed.

Cause
-----

In the placed design all three dividers miss setup at the slow corner with placement parasitics. The worst paths
are two chained radix-4 steps of about 3.5 ns each, and each has something in front of or inside the steps:

- u_div_cy and u_div_cx: the area register feeds d, 2d and the carry-save row for 3d in four steps, so it needs
  about 0.5 ns of fanout buffers, and every step pays for the carry-save row on its 3d candidate.
- u_div_ratio: the start signal selects the numerator or the remainder in front of both steps of the start cycle,
  with a fanout of about 35 selects.

The digit select was a priority chain on the three candidate signs.

Mend
----

- The steps always run on the divider's own registers. The numerator is taken by a ``load`` input, and a multiplexer
  after the steps replaces the one in front of them.
- The centroids divide by ``area`` and by ``area_triple``, 3 x feat_area formed in the feature word's cycle. cx and
  cy share that one register, so their steps have no carry-save row.
- The ratio loads ``{8'd0, overlap, 8'd0}`` with the feature word (on ``ap_read``), two cycles before its start. Its
  divisor, the aperture read register, still arrives only in the start cycle. The start cycle therefore runs two
  narrow steps of its own with the carry-save row, on 10-bit and 12-bit partials, since the loaded remainder has 8
  bits (``START_BITS``), and it writes 3 x divisor into a register of the divider for the three steady cycles.
- The candidates are ordered, so the digit select is two levels of 2:1 selection on the signs.

``rec_data`` now differs from the previous RTL in the ratio field (bits 55:40) in the two cycles after a feature
word, while ``rec_valid`` is low, because the ratio's quotient register holds the loaded numerator there. res_tx
reads rec_data only with rec_valid, so nothing changes at the block's ports.

Figures
-------

blob_match alone, synthesized by flow/synth.tcl with flow/config.mk's settings (ABC area script, 8,695 ps), then
timed in OpenSTA at the slow corner with ideal clocks at 8.695 ns, 0.26 ns uncertainty and 5% derate. Inputs arrive
at 5.195 ns and the feature word at 1.2 ns. Standard cells are without the aperture macro.

==============  ========================  ============================  =======================
worst path      before (f6d1fae)          loads, area_triple (77abd9a)  narrow start (4fbc2c6)
==============  ========================  ============================  =======================
u_div_cx        +1.380 ns, area[1]        +1.662 ns, area_triple[1]     +2.061 ns, area[1]
u_div_cy        +1.263 ns, area[1]        +1.516 ns, area_triple[1]     +2.055 ns, area[1]
u_div_ratio     +0.969 ns, ap_pending[1]  +1.278 ns, rd_data[1]         +1.888 ns, own quotient
standard cells  47,549 um2                44,937 um2                    51,087 um2
flops           243                       252                           270
==============  ========================  ============================  =======================

The worst paths of this run, from OpenSTA::

   u_div_cx.remainder[9]$_DFF_P_/D (sg13g2_dfrbpq_1)       8.21    6.15    2.06 (MET)
   u_div_cy.remainder[15]$_DFF_P_/D (sg13g2_dfrbpq_1)      8.24    6.18    2.05 (MET)
   u_div_ratio.remainder[0]$_DFF_P_/D (sg13g2_dfrbpq_1)    8.23    6.34    1.89 (MET)

The 3,538 um2 of cells added against f6d1fae are about 0.06 points of utilization in the frozen outline.

Note that the centroids' logic is the same in the last two columns, yet their slack moved by about 0.4 ns. ABC maps
the whole module at once against the period, and the ratio's extra logic changed the mapping of the centroids' adders
too. A synthesis of the same RTL before one redundant gate was taken out of the narrow steps gave +2.213, +2.136 and
+2.107 ns at 54,307 um2. The unit figures therefore show the direction of the change, not the slack that the flat
synthesis of ``ace`` will give.

Tests
-----

- ``make bench CORES=2``: 16 of 16 items pass, row_cycles 512, result_latency 37. Every bench log prints the same
  lines as before, Verilator's run-time lines aside.
- blob_match unit testbench (Verilator with the kit's aperture SRAM and cell models): passes, 166 closes in 1,000
  cycles at most 6 cycles apart. A trace copy of it, not kept, printed every port each cycle at seeds 1 to 3. Only
  rec_data's bits 55:40 with rec_valid low differ from the previous RTL.
- div_radix16 unit testbench: the ratio now loads two cycles ahead of its start, takes a 24-bit numerator and sees its
  divisor only from its start cycle, with more divisors below 4,096 and at the narrow widths' edges. It passes at
  seeds 1 to 3 and fails on five broken copies: the digit select's two signs swapped, the triple one too small, the
  load left out of the step gate, the narrow steps' wide-divisor bit cut one place too high, and the start cycle
  taking the steady steps.
- ``make label-release``: 3 of 3 pass. ``make xcheck`` passes.
- ``signoff run signoff/ace.toml --only lock,design,bench,coverage,mutants``: lines 99.3% and branches 99.0%, with
  nothing of div_radix16 uncovered, and mutants 86.7% (26 of 30) and control 95% (19 of 20). The survivors are
  0, 19, 21, 22 and 103, as in label-rate-01.
- ``make eco-cases-check ECO=eco2`` and ``make ci-eco`` pass (16 of 16 bench items on each copy). ECO 2's RTL
  patch was taken again as diff -u of rtl/blob_match.sv and rtl/label_combine.sv between the head and
  the patched copy, and all four patches apply with no offset or fuzz.

Open
----

- Nothing was placed, so the placed slack of the three paths is not known. The flow's synthesis, detailed placement
  and timing with placement parasitics must show whether each reaches the +0.5 ns that the layout needs.
- The area register still feeds d and 2d in four steps and the record. A copy per divider would halve that fanout,
  but synthesis merges registers with equal inputs, so it was not tried.
