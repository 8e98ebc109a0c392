eco1-03: ECO 1 on route-10's final database, with two repair rounds
====================================================================

Eco1-03 took ECO 1 (the tie rule of the sorter's compare) on a copy of route-10's own final database (md5
d5811037981b3b68dbe56856c2573462), with the ECO stages of 29360bf and the sign-off target of 7c98fba, on 4 threads.
The patch is the one of eco1-02, since the netlist difference of the same synthesis against the same routed cells
gives the same commands:

::

   ECO PATCH eco1: 51 instances added (0 flops), 50 removed, 98 pins reconnected, 27 base nets reused and proved

The route moved new cells by 5.4 um at most, rerouted the 116 nets whose pins changed and mended one antenna
violation in a second route.

Repair
------

Eco1-02 ended its one repair round 0.466 ns short of the base's slack on the touched paths, and the first starts of
this run showed why more rounds of the resizer alone do not close them:

- With one more round (733a45b's first form), the resizer spent its second round on the base's own worst endpoint
  (_244267_/GATE, whose cells are locked against it), changed nothing, and the stage stopped in the placer without
  a message. A round that changes no cell now ends the repair.
- The touched paths after the first round still missed by 0.265 ns, and their slowest stage was a base cell on the
  compare path into the sorter's slots, which the resizer never sees on its placement estimates:

  ::

     1 0.137 2.432 1.926 11.120 v _226586_/Y (sg13g2_nand4_1)
     1 0.005 0.121 0.555 11.675 v place35910/X (sg13g2_buf_4)
                          11.675 v u_xsort.slot[258]$_DFF_P_/D
                          -0.265   slack (VIOLATED)

- Opening the whole of each failing path to the resizer (733a45b) made it worse, -0.931 ns after two rounds, since
  the resizer then worked on 3,188 cells from estimates and left that nand4_1 as it was.

4a92fb0 therefore mends the slow stages from the extracted timing before the resizer runs. On every touched path
under the goal, each output with over 0.75 ns of slew gets a buf_4 beside it. 29360bf starts the incremental global
route before that, because the first such run left the new nets without guides and unrouted. The repair then ran
three rounds: 25 slow outputs buffered in the first (the new inverters, which drive 25 NOR gates each, and the
nand4_1), 10 resizer buffers on 3 nets and 17 cells sized, then 3 more slow outputs and 1 cell in the second, and
the check:

=============================================  ==========  ==========  ============  ============  ==========
point                                          setup slow  TNS slow    touched       touched       hold fast
                                               (ns)        (ns)        setup slow    hold fast     (ns)
=============================================  ==========  ==========  ============  ============  ==========
base, route-10 final                           -1.008      -24.8       -0.020        +0.274        +0.009
eco1-02 after one repair round (stale base)    -1.008      -25.3       -0.486        +0.210        +0.009
eco1-03 routed, before repair                  -3.329      -684.8      -3.329        +0.270        +0.009
eco1-03 after the first repair round           -1.008      -25.0       -0.133        +0.274        +0.009
eco1-03 after the second repair round          -1.008      -24.6       +0.070        +0.274        +0.009
=============================================  ==========  ==========  ============  ============  ==========

The touched paths now keep +0.070 ns at slow, above the base's -0.020 ns. The whole design's miss is the base's
own path into the close_label gate.

Count
-----

::

   ECO COUNT eco1: 93 instances added, 50 removed, 3 resized, 2 moved of 89475; 146 nets rerouted, 92 added,
   50 removed; fill cells 729233 in the base, 729071 after
   ECO COUNT PASSED

The 93 are the 51 NOR gates and inverters of the patch, 41 buffers (28 beside slow stages, the rest from the
resizer, which also sized some of them up) and one antenna diode. The three resized base cells are buffers in front
of the new inverters (place43122, place43327, place43329), and two of them moved. The limits are 250 added or
resized and 894 moved. The scan shift check passed through all 32 chains with all 10,556 flops.

Sign-off
--------

The whole run (``make eco-signoff ECO=eco1 ECO_CPUS=4-6 ECO_THREADS=4``, with --record) on the final database:

::

   FAIL  electrical   fanout: 2 pins over; worst clkbuf_0_u_pkt_rx.head_clk/X 16 (at most 8),
                      clkbuf_0_u_res_tx.data_clk/X 16 (at most 8)
   OPEN  slack        setup/func/slow_1p08V_125C: -1.0076 ns, u_run_label.seen_cur[188]$_DFF_PN0_/Q to
                      _244267_/GATE; 78 of 21763 endpoints miss, by 24.55 ns in all
   FAIL  clocks       slew/func/typ_1p20V_25C: 338.07 ps (at most 150), u_blob_match.ap2[5]$_DFF_P_/CLK; 20 of 10556
   SIGNOFF FAIL ace_eco1 (not signed off): 27 passed; failed: clocks, electrical; open: slack; not applicable:
   rebuilt, levels, faults, record

Equivalence with the patched synthesis (files.synth), rtl, the bench of the patched copy, gatesim, coverage,
mutants, frozen, crossings, routing, antenna, DRC, LVS, power and IR drop all passed. Sign-off counts 92 cells
added, 50 removed, 3 resized, 2 moved and 286 nets rerouted, and both goals pass (eco_cells_changed = 95,
cells_moved = 2). Hold is +0.009 ns at fast, as in the base. runs/signoff.csv now holds ace_eco1's figures from this
run.

Failed or not checked
---------------------

- The three misses are route-10's own, with the figures of its sign-off run: the setup miss into the close_label
  gate (78 endpoints against 79), the two gate buffers with a fanout of 16 and the clock slew at 20 of blob_match's
  registers. The ECO touches none of those cells. The ECOs are to be signed off on route-11.
- The first two starts of the repair stage are not kept as databases. Their figures above come from their logs.
