eco1-02: ECO 1 on a stale copy of route-10's final database
===========================================================

Eco1-02 took ECO 1 (eco/eco1/rtl.patch) on a stale copy of route-10's final database, the base of the current RTL,
with the ECO stages of commits a7f3b58 to 6ef541b on 3 threads (cores 4 to 6), at the same time as eco2-01. The
patched synthesis gave the kept comparators 58 cells where the base's synthesis of the same module gave 55, and
moved part of u_pkt_rx.state[1]'s next state from data to clock gate, so the patch script now finds each kept
boundary in the base by the instance prefix and the value of its nets, and compares registers on their next state:

::

   same next state, other split between clock gate and data: u_pkt_rx.state[1]$_DFF_PN0_
   check points: 25149, changed: 49
   ECO PATCH eco1: 51 instances added (0 flops), 50 removed, 98 pins reconnected, 27 base nets reused and proved

The copy of the base was stale. It was the database of route-10's first final stage, written before 28596d8, in
which every output port was still joined to the net behind its port buffer. It came from the same routed database,
and the flow's extraction read the same setup slack on it as sign-off did on route-10 (-1.008 ns). Route-10's final
database after 28596d8, the one that its sign-off run read, passes the scan shift check through all 32 chains
(10,556 flops), so the 8 broken chains below were the stale copy's, not the design's. This record stays as the
record of what ran, and eco1-03 repeats the round on route-10's own final database.

The route moved new cells by 5.4 um at most, rerouted the 116 nets whose pins changed and mended one antenna
violation in a second route (the router's pin access takes 10 to 13 minutes each time it starts). The new
inverters again drove 25 NOR gates each. The repair put 10 buffers on the 3 nets over the fanout limit and sized
49 cells, and 37 nets were routed again.

==============================================  ===============  =============  ==============  ==============
point                                           setup slow (ns)  TNS slow (ns)  touched setup   touched hold
                                                                                slow (ns)       fast (ns)
==============================================  ===============  =============  ==============  ==============
base (route-10 final, extracted by this flow)   -1.008           -24.8          -0.020          +0.274
ECO routed, before repair                       -3.329           -684.8         -3.329          +0.270
after the repair round                          -1.008           -25.3          -0.486          +0.210
==============================================  ===============  =============  ==============  ==============

Hold at fast is +0.009 ns in the base and after the ECO. The whole-design setup miss after repair is the base's
own (u_run_label.seen_cur[188] into _244267_/GATE). The touched paths still miss the base's -0.020 ns by 0.466
ns, so ECO 1 has not closed timing.

The count against the base (fill aside, 89,475 instances):

::

   ECO COUNT eco1: 65 instances added, 50 removed, 8 resized, 6 moved of 89475; 124 nets rerouted, 61 added,
   50 removed; fill cells 729233 in the base, 729113 after
   ECO COUNT PASSED

The 65 are the 51 of the patch, 10 repair buffers and 4 antenna diodes. The 6 moved cells are base cells that the
repair sized, which the placer legalizes with the new ones. 73 instances added or resized are under the limit of
250, and 6 moved under the 831 of 1%.

Failed or not checked
---------------------

- The repair ran one round. A second round, which could take the touched paths to the base's slack, was not run
  for lack of time.
- The scan shift check fails on the ECO's database, on the same 8 chains (14 to 18, 26, 27, 31) and with the same
  7,871 flops through the other chains as on the copy of the base. ECO 1 adds no flop.
- Of sign-off (signoff/ace_eco1.toml), only frozen and goals ran. frozen passed (ports, pins, pin order, outline
  and clock tree) with cells_added 61, cells_removed 50, cells_resized 8, cells_moved 6 and nets_rerouted 233 (its
  counts leave out the 4 diodes), and eco_cells_changed = 69 is within 250. goals failed only on the figures that
  the checks left out of the run give. The equivalence of the final netlist with the patched synthesis was not
  run. The 27 reused nets are proved by SAT in the patch script; the check points that it takes as unchanged rest
  on 4,096 random patterns until sign-off's equivalence is run.
