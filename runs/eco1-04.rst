eco1-04: ECO 1 on route-11's final database
===========================================

Eco1-04 took ECO 1 (eco/eco1/rtl.patch, the fine-pitch web rule: in every kept xsort_cmp the carry input becomes
new_closing AND slot_opening) to GDS on route-11's final database with the committed ECO stages (``make eco
ECO=eco1``, 4 threads). The synthesis of the patched copy was the one of the earlier rounds, since neither the copy
nor the scripts changed.

::

   ECO PROOF: 27 reused nets proved equal to the patched logic (62 cells in the miter)
   ECO PATCH eco1: 51 instances added (0 flops), 50 removed, 98 pins reconnected, 27 base nets reused and proved

Legalization moved new cells by 5.4 um at most. 116 nets had pins that changed or moved, 65 of them lost their wires
and were routed again, with no antenna violation left.

==============================================  ===============  =============  ==============  ==============
point                                           setup slow (ns)  TNS slow (ns)  touched setup   touched hold
                                                                                slow (ns)       fast (ns)
==============================================  ===============  =============  ==============  ==============
base (route-11 final, extracted by this flow)   -0.038           -0.038         +0.874          +0.271
ECO routed, before repair                       -1.719           -631.5         -1.719          +0.287
after the repair round                          -0.038           -0.038         +0.040          +0.289
==============================================  ===============  =============  ==============  ==============

The new compare logic first missed by 1.719 ns on 518 endpoints, all through the sorter's compare cells. The repair
buffered 24 outputs of touched paths with over 0.75 ns of slew beside their drivers, put 10 buffers on 3 nets over
the fanout limit, and added 2 setup buffers and resized 16 cells, and 86 nets were routed again (one antenna
violation, mended by a diode and one more route). What is left in the whole design is the base's own miss at the
close gate of run_label (-0.038 ns).

::

   ECO COUNT eco1: 88 instances added, 50 removed, 3 resized, 2 moved of 89657; 139 nets rerouted, 87 added,
   50 removed; fill cells 728254 in the base, 728113 after
   ECO COUNT PASSED

91 instances added or resized are under the limit of 250, and 2 moved under 896 (1% of route-11's instances). The
scan shift check passed through all 32 chains. The touched compare paths keep 0.040 ns at slow without OCV, against
0.379 ns of compare slack with 5% OCV that the readiness check measured on the base.

Sign-off
--------

The whole sign-off run of signoff/ace_eco1.toml on the ECO database (``-j 7 --record``, cores 0 to 6) ended
SIGNOFF OPEN with 29 checks passed, among them equiv against the patched synthesis, the patched copy's bench,
frozen, goals, gatesim, electrical, clocks, routing, antenna, IR, LVS and DRC on the kit's main rules, and open on
slack only, at the base's endpoint:

::

   PASS  frozen     5 of 5 items passed: ports, pins, pin_order, outline, clock_tree with 0 changes
   PASS  goals      eco_cells_changed 90 (at most 250), cells_moved 2 (at most 896), bench_result_latency 22
   OPEN  slack      setup/func/slow_1p08V_125C: -0.038212 ns (at least 0), u_run_label.seen_cur[189]$_DFF_PN0_/Q
                    to _244267_/GATE; 1 of 21763 endpoints miss
   PASS  ir         0.100% (1.2 mV)
   PASS  drc        3 of 3 items passed

Sign-off's own count of added and resized cells is 90, one below the ECO stage's 91. Hold is +0.027 ns at fast,
clock slew 87.6 ps at typical, port skew 0.402 ns at slow, utilization 48.44% (89,686 placed cells). Its figures
are in runs/signoff.csv under ace_eco1.

Failed or not checked
---------------------

- The repair left setup at the base's own -0.038 ns and did not try to mend the base's path.
- The compare slack after the ECO was not measured with the readiness check's 5% OCV.
