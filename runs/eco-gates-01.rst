Run eco-gates-01: why layout-01's ECO netlist differences stopped at blob_acc's clock gates
===========================================================================================

Both ECO rounds of layout-01 stopped in scripts/eco_patch.py, before any cell was placed:

::

   ECO PATCH FAILED: the clock or clock enable of register u_blob_acc.mem_wr_data[0]$_DFF_P_ changed, which is not mapped
   ECO PATCH FAILED: the clock or clock enable of register u_blob_acc.resp_from_port$_DFF_P_ changed, which is not mapped

We took ECO 1 again with ``make eco ECO=eco1 ECO_BASE=...`` on a copy of layout-01's final database (md5
873ebb8a04e28d06eb5b9f961991fcfb), in a clone of ca5f25f, on 4 threads (cores 3 to 6). Synthesis gave the same
netlist as layout-01's, and the difference ended with the same lines as layout-01's log (19 reused nets refuted, then
the failure on mem_wr_data[0]). ECO 2 was taken the same way, and once more with ca5f25f's eco_patch.py on the same
dump and patched netlist in a folder of its own, and ended as in layout-01.

Cause
-----

The gates group the registers alike in all three syntheses. Pairing the registers of layout-01's base synthesis with
those of either ECO synthesis by name, every register that both netlists hold sits under the same gate, or on the
free clock, with the same other registers. No enable of blob_acc changes its function in either ECO.

What differs are 25 registers with numbered names, run_label's close registers (close_label, close_row and
close_mark). flow/synth.tcl unmaps their enable before the gates are inferred and then names every register after its
net. The ``opt -purge`` that followed the names folded the enable multiplexer back into each close register, and
opt_dff builds a new cell when it does that (``$auto$ff.cc:337:slice$254461``). The number counts every object that
the synthesis has built so far, so the base's close registers came out as _255286_ to _255310_ and ECO 1's as
_254689_ to _254713_. The multiplexer ends up in front of the register again when the flops are mapped, since the kit
has no enable flop, so the logic was as intended and only the names were lost.

eco_patch.py pairs registers by name and gives each one a random word from its name. It took the 25 as dropped from the
base and new in the ECO, and every cone that reads them got other values in the two netlists. The enable of blob_acc's
write-data gate reads 8 of them (1,118 cells back to 150 registers, macro outputs and ports), and the response
registers read them in both enable and data. The enable words then differed and so did the next state, which is where
the script stops. The same cones gave ECO 1 its 47 changed check points outside the sorter (96 in all, against the
sorter's 49).

Three more registers, above_limit[0] to [2], are in the base and not in ECO 1's synthesis. run_cut compares
``{beat, 3'd0} <= above_limit``, which does not depend on the three low bits, and ABC dropped them in one synthesis
and kept them in the other. The script keeps such registers in place, unread, and no check point changes.

Mend
----

- flow/synth.tcl runs the opt after the register names with ``-nodffe``, so it folds no enable back into a register
  and builds no register anew. The close registers keep names such as ``u_run_label.close_label[7]$_DFF_PN0_``.
- Synthesis ends with ``select -assert-none`` on any flop with a numbered name. With the old opt it fails on the 25
  (``ERROR: Assertion failed: selection is not empty: t:sg13g2_*df* n:$* %i``).
- scripts/eco_patch.py stops at once on a register with a numbered name in either netlist. On layout-01's base:
  ``ECO PATCH FAILED: base: 25 registers have numbered names, for example _255286_, and cannot be paired by name``.

We chose this over a list of the registers that an ECO may touch, because the fault lay in how registers are named,
not in which ones are gated. Any register that a pass rebuilds after the names would lose its name the same way, and
the check in synthesis now stops such a netlist before it becomes a base. Keeping more enables as multiplexers would
not have helped, since the close registers already were.

Results on a base of the mended synthesis
-----------------------------------------

The mended synthesis went through the flow to the clock tree stage on 4 threads (cores 3 to 6). Both netlist
differences were run with the mended ECO syntheses on a dump of the tree stage's database (``make eco-patch
ECO_BASE=build/flow_back/cts/ace.odb``), with the committed settings:

::

   registers: 11379 in the base, 11376 patched, 0 new, 3 no longer in the patched netlist
   check points: 26789, changed: 49
   ECO PATCH eco1: 50 instances added (0 flops), 50 removed, 49 pins reconnected, 34 base nets reused and proved

   registers: 11379 in the base, 11403 patched, 24 new, 0 no longer in the patched netlist
   check points: 26843, changed: 6
   ECO PATCH eco2: 82 instances added (24 flops), 9 removed, 15 pins reconnected, 65 base nets reused and proved

==========================  ======================================  ======================================
point                       ECO 1                                   ECO 2
==========================  ======================================  ======================================
layout-01's base            stops at mem_wr_data[0], 96 changed     stops at resp_from_port, 55 changed,
                            check points, 25 new registers          49 new registers
mended base, clock tree     maps: 49 changed (the sorter's carry    maps: 6 changed, 24 new flops on
                            inputs), 0 new registers                11 existing leaves, chains 28 to 31
==========================  ======================================  ======================================

ECO 1's 49 changed check points are exactly the kept comparators' carry inputs, as in eco1-01 to eco1-05. ECO 2's
new flops each took a leaf of their own gate's tree under the fanout limit of 8, for example
``u_blob_acc.held_rec[117]`` on ``clknet_4_14__leaf__126640_``. On the detail-placed database, before the tree,
both differences gave the same counts, ECO 2's only with ``--leaf-fanout 100000`` by hand, since there each gate's
own net holds all its registers (up to 512). ``make eco-patch-bad`` still fails as it should on both bases
(``cannot map eco_floating``).

Area and timing
---------------

The base netlist changes, because ABC maps the whole design somewhat differently once its input has changed. The
unmended synthesis run the same way to detail placement (4 threads, cores 3 to 6) gave exactly layout-01's figures, so
those rows compare like with like. The tree rows compare with layout-01's own tree stage on 12 threads, a count that
flow_back.mk keeps out of the stage's hash. On the mended placed database the floorplan check passed (standard cells
1,368,402 against 1,373,256 um2), and so did ``signoff run --early`` with the figures of layout-01's own early run
(52,548 timed endpoints, 5,938 of them under exceptions), so the SDC still finds every register that it names.

===================================================  ===============  ===============
figure                                               layout-01 RTL,   mended
                                                     old synthesis    synthesis
===================================================  ===============  ===============
standard cells after synthesis, ABC buffers aside    69,473           69,530
their area (um2)                                     1,066,856        1,069,410
detail placement, design area (um2)                  2,520,491        2,515,637
detail placement, floorplan check's utilization      45.7%            45.6%
detail placement, setup WNS at slow (ns)             -0.286           -0.250
detail placement, setup TNS (ns)                     -2.567           -4.033
detail placement, worst hold (ns)                    -0.656           -0.670
after the clock tree, design area (um2)              2,609,752        2,609,331
after the clock tree, setup WNS at slow (ns)         -0.388           -0.281
after the clock tree, setup TNS (ns)                 -4.907           -8.717
after the clock tree, worst hold (ns)                -0.018           -0.016
===================================================  ===============  ===============

The changes are of the size that any change of the synthesis input gives. Giving the names after the opt, which we
also tried, gave -4,500 um2 at synthesis against this mend's +13,250 um2, both with ABC's buffers counted, but named
the close registers after the top's nets with the enable flop's type (``close_label[7]$_DFFE_PN0P_``), so we kept
the names where they were.

Hand-off views
--------------

flow/views.tcl already writes each corner's model in a session of its own (make views runs it once per corner), so
the fast model never sees the slow Liberty. Only flow/views_sdc.tcl loads slow and fast together, to write the mode
SDCs, and it writes no timing model. That is as it should be, because at_mean_arrival then takes the register nearest
the mean at both corners as each budget's reference pin, and one SDC serves every corner. Written in one-corner
sessions from layout-01's final database, ace_func.sdc named other registers for clk_core's budgets
(u_run_label.in1[79] at slow, u_span_fill.map_word[440] at fast, against map_word[737] with both), so we left the
session as it is.

``make views-check-bad`` on the copy of layout-01's final database (4 threads, 8 minutes) wrote the views, passed
them and then failed the fast model written with both corners loaded, as it should:

::

   clock-to-output fast_1p32V_m40C against typ_1p20V_25C: 248 tables, largest ratio 0.679
   VIEWS CHECK PASSED
   FAIL clock-to-output pkt_ready (cell_rise from clk_core, 0.156 pF) of ace_fast_1p32V_m40C.lib 4.175 ns not below typ_1p20V_25C 2.649 ns
   clock-to-output fast_1p32V_m40C against typ_1p20V_25C: 248 tables, largest ratio 1.639
   VIEWS CHECK FAILED: 12

Not run or not shown
--------------------

- No ECO round went past the netlist difference. The mended base was not routed or signed off, so neither ECO was
  placed, routed, counted or signed off, and the leaves were chosen on the tree before routing and repair.
- The timing effect is known only up to the clock tree, not after routing.
- An ECO that changes the function of an enable still stops the difference, since its registers would need a gate
  that the frozen tree does not have. Where the new enable implies the old one, such a register could keep its gate
  and take a multiplexer on its data, which eco_patch.py does not do.
- The comparison of gate groups between the three syntheses and the one-corner SDC sessions were scripts run by
  hand and are not kept in the repository. The views were written from layout-01's database only, since the mended
  base has no final database.
