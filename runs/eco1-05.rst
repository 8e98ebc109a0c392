eco1-05: ECO 1 on route-12's final database
===========================================

Eco1-05 took ECO 1 (eco/eco1/rtl.patch, the fine-pitch web rule: in every kept xsort_cmp the carry input becomes
new_closing AND slot_opening) to GDS on route-12's signed-off final database from ``make signoff`` (4 threads,
cores 0 to 3), with the ECO fix stage added after the repair. Synthesis of the patched copy and the netlist
difference were the same as in eco1-04:

::

   ECO PROOF: 27 reused nets proved equal to the patched logic (62 cells in the miter)
   ECO PATCH eco1: 51 instances added (0 flops), 50 removed, 98 pins reconnected, 27 base nets reused and proved

Legalization moved new cells by 5.4 um at most. 116 nets had pins that changed or moved, and 65 of them lost their
wires and were routed again, with no antenna violation left.

==============================================  ===============  =============  ==============  ==============
point                                           setup slow (ns)  TNS slow (ns)  touched setup   touched hold
                                                                                slow (ns)       fast (ns)
==============================================  ===============  =============  ==============  ==============
base (route-12 final, extracted by this flow)   +0.009           0              +0.874          +0.271
ECO routed, before repair                       -1.726           -622.0         -1.726          +0.283
after repair round 1                            -0.182           -0.775         -0.182          +0.291
after repair round 2                            +0.009           0              +0.083          +0.291
fix round 1 (2 nets mended, 4 rerouted)         +0.012           0
fix round 2 (3 nets mended, 5 rerouted, kept)   +0.036           0
==============================================  ===============  =============  ==============  ==============

Repair round 1 buffered 21 outputs over 0.75 ns of slew on the touched paths and repaired 379 cells' worth of
paths, with 89 nets routed again; round 2 buffered 2 more and sized, with 8 nets routed again. After the repair the
whole design's worst path was the base's own close gate of run_label (+0.009 ns). The fix stage then mended the
next paths into that gate, as it would in the base: round 1 buffered an o21ai_1 over 80 um and the a22oi_1
_160931_ over 320 um, round 2 a nor2_2 and an a21oi_1 and resized a buf_1 (place39863) to a buf_4. The same edits
were made in ECO 2's fix stage, which reached the same +0.036 ns.

::

   ECO COUNT eco1: 90 instances added, 50 removed, 4 resized, 3 moved of 89662; 163 nets rerouted, 90 added,
   50 removed; fill cells 728232 in the base, 728073 after
   ECO COUNT PASSED

94 instances added or resized are under the limit of 250, and 3 moved under 896 (1% of route-12's 89,662
instances). The scan shift check passed through all 32 chains.

Sign-off
--------

The whole sign-off run of signoff/ace_eco1.toml (``--record``, cores 0 to 6, -j 7, after the base's run had ended):

::

   PASS  frozen       ports, pins, pin_order, outline and clock_tree: 0 changes
   PASS  equiv        against the patched synthesis (files.synth)
   PASS  bench        16 of 16 items passed, on the patched copy
   PASS  slack        setup +0.036314 ns at slow, hold +0.027 ns at fast
   PASS  goals        6 of 6 items passed (eco_cells_changed and cells_moved among them)
   SIGNOFF PASS ace_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run signoff/ace_eco1.toml --release`` on the same database then passed 31 checks, the record among them
(20 of 20 figures within their bounds of the recorded run): SIGNOFF PASS (runs/release-1.0.rst). A first release run,
side by side with ECO 2's, was ended by the out-of-memory killer after the mutants check; the run that passed ran
alone on every core.

Failed or not checked
---------------------

- The kit's extra DRC rules and its density rules were not run, as in the base.
- The fix stage's input is named "Trim database" in its summary lines, since the stage is the base's own script.

