eco2-04: ECO 2 on route-12's final database
===========================================

Eco2-04 took ECO 2 (eco/eco2/rtl.patch, the bridge flag and the saturating aperture count) to GDS on route-12's
signed-off final database from ``make signoff`` (4 threads, cores 4 to 7), with the ECO fix stage added after the
repair. Synthesis of the patched copy and the netlist difference were the same as in eco2-03:

::

   attempt 1: 2 reused nets refuted, simulated again with their counterexamples
   ECO PROOF: 33 reused nets proved equal to the patched logic (1285 cells in the miter)
   ECO PATCH eco2: 58 instances added (21 flops), 9 removed, 18 pins reconnected, 33 base nets reused and proved

The new flops were placed by their data and output nets, joined the nearest leaf of their clock and the nearest
scan chain. Legalization moved new cells by 38.0 um at most. 125 nets had pins that changed or moved, and 64 of
them lost their wires and were routed again, with no antenna violation left.

==============================================  ===============  =============  ==============  ==============
point                                           setup slow (ns)  TNS slow (ns)  touched setup   touched hold
                                                                                slow (ns)       fast (ns)
==============================================  ===============  =============  ==============  ==============
base (route-12 final, extracted by this flow)   +0.009           0              +0.384          +0.105
ECO routed, before repair (repair round 1)      -0.139           -0.211         -0.139          +0.034
after repair round 1                            -0.004           -0.004         -0.004          +0.052
repair round 2                                  changed no cell
fix round 1 (9 nets mended, 16 rerouted)        +0.012           0
fix round 2 (3 nets mended, 5 rerouted, kept)   +0.036           0
==============================================  ===============  =============  ==============  ==============

Hold for the whole design read -0.231 ns at fast after the route, on the new flops' paths, and +0.027 ns after the
repair. The repair's last miss was held_rec[118]'s data input behind p2_valid, whose load_held net runs through a
chain of buf_1 and buf_2 over 590 um (a buf_2 at 161 fF and 0.43 ns of slew); repair round 2 changed no cell there.
The fix stage's round 1 buffered load_held at p2_valid (591 um), resized three buf_2 of that chain to buf_4, and
buffered five weak drivers on that path and on the base's close-gate path (among them the a22oi_1 _160931_ over
320 um); round 2 mended the same three nets as ECO 1's round 2. Each round's detailed route ended clean.

::

   ECO COUNT eco2: 87 instances added, 9 removed, 5 resized, 3 moved of 89662; 148 nets rerouted, 87 added,
   9 removed; fill cells 728232 in the base, 727692 after
   ECO COUNT PASSED

92 instances added or resized are under the limit of 250, and 3 moved under 896 (1% of route-12's 89,662
instances). The scan shift check passed through all 32 chains, with the 21 new flops in existing chains.

Sign-off
--------

The whole sign-off run of signoff/ace_eco2.toml (``--record``, cores 7 to 14, -j 8, after the base's run had ended):

::

   PASS  frozen       ports, pins, pin_order, outline and clock_tree: 0 changes
   PASS  equiv        against the patched synthesis (files.synth)
   PASS  bench        16 of 16 items passed, on the patched copy
   PASS  slack        setup +0.036326 ns at slow, hold +0.027 ns at fast
   PASS  goals        6 of 6 items passed (eco_cells_changed and cells_moved among them)
   SIGNOFF PASS ace_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run signoff/ace_eco2.toml --release`` on the same database then passed 31 checks, the record among them
(20 of 20 figures within their bounds of the recorded run): SIGNOFF PASS (runs/release-1.0.rst).

Failed or not checked
---------------------

- The kit's extra DRC rules and its density rules were not run, as in the base.
- The fix stage's input is named "Trim database" in its summary lines, since the stage is the base's own script.

