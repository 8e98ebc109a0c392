Run eco-trial-01: both ECO rounds on trial-01's final database
==============================================================

Eco-trial-01 takes both ECOs, from their rebased patches, on the final database of trial-01 (the head's RTL of
648b9c0, the same RTL as 99051f4), with the committed ECO stages (``make eco ECO=eco1`` and ``ECO=eco2``, ECO_BASE
set to trial-01's final database). It was the first time the ECO stages ran on a base of the head. No sign-off run
was made of either result, and the base's RTL has changed since (label-rate-01, divider-01), so these databases are
not the head's. The run was made in a clone of 99051f4, with both rounds side by side: ECO 1 on 4 threads on cores 3
to 6, ECO 2 on 7 threads on cores 7 to 13. Each took about 50 minutes, from its synthesis to its count.

Results
-------

Each round's own lines, from the netlist difference, the count and the scan shift check:

::

   ECO PATCH eco1: 51 instances added (0 flops), 49 removed, 98 pins reconnected, 27 base nets reused and proved
   ECO COUNT eco1: 81 instances added, 49 removed, 0 resized, 0 moved of 87336; 126 nets rerouted
   ECO COUNT PASSED
   SCAN FLOPS 11077
   SCAN PASS

   ECO PATCH eco2: 60 instances added (21 flops), 10 removed, 16 pins reconnected, 30 base nets reused and proved
   ECO COUNT eco2: 84 instances added, 10 removed, 4 resized, 0 moved of 87336; 112 nets rerouted
   ECO COUNT PASSED
   SCAN FLOPS 11098
   SCAN PASS

The flow's own timing after each round's fix stage, with sign-off's extraction (slow corner for setup, fast for
hold): ECO 1 setup +0.055 ns and hold +0.010 ns, ECO 2 setup +0.053 ns and hold +0.008 ns, no endpoint failing.
Both counts stay inside the specification's 250 instances added or resized and 1% moved.

What this shows and what it does not
-------------------------------------

- The rebased patches map onto a base of the head: the netlist difference reused and proved every base net it
  named, and both rounds routed, repaired and passed their count and scan shift check.
- No sign-off run judged either database, so their DRC, LVS, antenna, IR, power and the timing of sign-off's own
  parasitics are unknown.
- make signoff's order of steps, in which the base's sign-off run and the ECO rounds run side by side, was not run:
  the run of make signoff that started in the same clone was stopped at the base's close stage, once the head's RTL
  had changed, and both rounds were then run alone.
