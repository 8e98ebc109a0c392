eco2-03: ECO 2 on route-11's final database
===========================================

Eco2-03 took ECO 2 (eco/eco2/rtl.patch, the bridge flag and the saturating aperture count) to GDS on route-11's
final database with the committed ECO stages (``make eco ECO=eco2``, 4 threads). Synthesis of the patched copy was
the same as in eco2-02, since neither the copy nor the scripts changed. The netlist difference added the 21 flops
and their logic, and SAT refuted two reused nets that random simulation had taken as equal:

::

   attempt 1: 2 reused nets refuted, simulated again with their counterexamples
   ECO PROOF: 33 reused nets proved equal to the patched logic (1285 cells in the miter)
   ECO PATCH eco2: 58 instances added (21 flops), 9 removed, 18 pins reconnected, 33 base nets reused and proved

The new flops were placed by their data and output nets (SRAM read flops at their pin), joined the nearest leaf of
their clock, and went into the nearest scan chain. Legalization moved new cells by 38.0 um at most. 125 nets had
pins that changed or moved, 64 of them lost their wires and were routed again, with no antenna violation left.

==============================================  ===============  =============  ==============  ==============
point                                           setup slow (ns)  TNS slow (ns)  touched setup   touched hold
                                                                                slow (ns)       fast (ns)
==============================================  ===============  =============  ==============  ==============
base (route-11 final, extracted by this flow)   -0.038           -0.038         +0.384          +0.105
ECO routed, before repair                       -0.123           -0.195         -0.123          +0.034
after the repair round                          -0.038           -0.038         +0.030          +0.053
==============================================  ===============  =============  ==============  ==============

Hold for the whole design read -0.230 ns at fast after the route, on paths that the repair opened as hold misses,
and +0.029 ns after it. The repair put 17 buffers on 13 nets over the fanout or slew limit, 2 setup buffers and
resized 1 cell, and 43 nets were routed again. The whole design's setup miss after the repair is the base's own
(the close gate of run_label, -0.038 ns).

::

   ECO COUNT eco2: 80 instances added, 9 removed, 1 resized, 1 moved of 89657; 112 nets rerouted, 80 added,
   9 removed; fill cells 728254 in the base, 727752 after
   ECO COUNT PASSED

81 instances added or resized are under the limit of 250, and 1 moved under 896 (1% of route-11's instances). The
scan shift check passed through all 32 chains.

Sign-off
--------

The whole sign-off run of signoff/ace_eco2.toml (``-j 8 --record``, cores 7 to 14) gave no verdict: the kernel's
out-of-memory killer ended its main process (12 GB resident) after the routing check, while two other sign-off
runs and the ECO 1 repair ran beside it. The ir, rtl, lvs, drc and goals checks had not reported, and no figure
was recorded. Every check that had ended passed (lock, design, size, structure, bench, coverage, crossings, equiv against the patched synthesis,
placement, frozen, antenna, gatesim, grid, electrical, parasitics, corners, constrained, clocks, exceptions, sdc,
routing), and slack was open on the base's one endpoint (-0.038 ns).

Failed or not checked
---------------------

- The repair left setup at the base's own -0.038 ns and did not try to mend the base's path.
- ir, rtl, lvs, drc and goals of the ECO 2 sign-off did not run to their end in the whole run (out of memory). A
  second run of only those checks (``--only lock,ir,rtl,lvs,drc,goals,faults -j 14``, its own folder) passed rtl
  (6 of 6), ir (2 of 2) and lvs (13 of 13); drc and goals had not ended when this record was written, so ECO 2
  has no sign-off verdict and no recorded figures. When that run ended, drc had passed (3 of 3 on the main rules),
  and goals had failed with an error on every item, since a run of only those checks measures none of the figures
  that the goals bound (SIGNOFF FAIL, 5 passed). Eco2-04 on route-12 replaces this run.
