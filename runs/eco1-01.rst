eco1-01: ECO 1 on route-08's detailed route
============================================

Eco1-01 was the first run of the ECO stages (commits d6eb2b4 to 67f746a), on a copy of route-08's detailed-routed
database, which has the same RTL as the base of that time, on 3 threads (cores 4 to 6). ECO 1 changes only the carry
input of the 49 kept comparators (xsort_cmp), so the netlist difference found exactly those 49 check points changed
out of 25,149:

::

   check points: 25149, changed: 49
   add eco1_gate_3 sg13g2_nor2_1 (A=u_xsort.slot[251], B=eco1_net_1, Y=eco1_net_3) for _026421_
   ECO PATCH eco1: 51 instances added (0 flops), 50 removed, 98 pins reconnected, 27 base nets reused and proved
   ECO PROOF: 27 reused nets proved equal to the patched logic (61 cells in the miter)

The 51 cells are 49 two-input NOR gates and two inverters (new closing, one for each lane). The 49 old carry gates
and one buffer that fed only them were swept. The placer moved the new cells by 6.9 um at most, 116 nets had their
pins changed, 65 of them lost their wires, and the detailed route ended clean after one more route for two
antenna violations (about 40 minutes in all, 10 of them in pin access each time the router starts).

The routed ECO broke the sorter's compare paths. Each new inverter drove 25 NOR gates across the sorter, as the
patched synthesis had them, over the fanout limit of 8:

=========================================  ===============  ===============  ================  ================
point                                      setup slow (ns)  TNS slow (ns)    touched setup     touched hold
                                                                             slow (ns)         fast (ns)
=========================================  ===============  ===============  ================  ================
base (route-08 detailed route, extracted)  -0.749           -32.1            +0.538            +0.154
ECO routed, before repair                  -1.294           -452.3           -1.294            +0.132
after repair round 1                       -0.749           -35.4            -0.155            +0.142
=========================================  ===============  ===============  ================  ================

The touched columns are the worst paths through the nets whose pins the ECO changed. Hold at fast is -0.095 ns in
the base and in every ECO round, on scan paths that the ECO does not touch. Round 1 marked every other cell and net
dont_touch and repaired the 116 touched nets: 9 buffers on the 3 nets over the fanout limit, 21 cells sized up and
2 pin swaps. Those 28 cells moved by 5.5 um at most, and 45 nets were routed again, with one diode. The rest of the
whole-design setup miss (-0.749 ns, _226448_/GATE) is the base's own.

A first attempt stopped in its second round: the resizer built a tree from the global route of a net that round 1
had buffered and routed, and found only 7 of its 8 pins (RSZ-0074). The ECO's resizer now estimates the nets it
changes from placement. A change of the timing procedures had also made the route stage run again, since they were
in the route's own input file; they now live in flow/eco_slack.tcl.

Not run
-------

The second repair round was stopped when route-10's final database came in (the base that the ECOs are taken on),
and this run has no final database, GDS, count, scan shift check or sign-off run. The touched paths still missed
the base's slack by 0.155 ns when it was stopped.
