eco2-02: ECO 2 on route-10's final database, with the new flops placed by their data
=====================================================================================

Eco2-02 took ECO 2 (the bridge flag and the saturating aperture count) on a copy of route-10's own final database
(md5 d5811037981b3b68dbe56856c2573462, the one that route-10's sign-off run read), on 3 threads (cores 4 to 6). It
ran with the ECO stages of 29360bf and the sign-off target of 7c98fba, and it is the first ECO round with a whole
sign-off run.

Cause of eco2-01's misses
-------------------------

In eco2-01 the held_rec paths missed setup by 1.591 ns because all 21 new flops stood about 900 um west of the logic
that they belong to. The flops without a reset take their RESET_B from a tie cell. The patch mapped that constant
once, with no place to measure from, so every new flop went to the first tie net of the base (net1717, at 878 um,
which then drove 24 pins). The placement of new cells averages the nets on their pins, and that tie net pulled the
flops, and with them their D cones, away from the merge logic at 2,100 um and from the feature macro's pins at
2,510 um. The D nets became 600 um long and were driven by a nand2 and an a221oi of the smallest size:

::

   1 0.066 0.911 0.878 11.445 v _233234_/Y (sg13g2_nand3b_1)
   1 0.120 0.804 0.662 12.623 v eco2_gate_33/Y (sg13g2_nand2_2)
                              12.653 v u_blob_acc.held_rec[118]$_SDFF_PP1_/D
                              -1.591   slack (VIOLATED)

The hold miss of -0.063 ns at res_data[55] and [56] came from the port budgets. They count from the register
nearest the mean clock arrival, and after eco2-01 that register was the new u_res_tx.entry_0[20], 0.07 ns later at
the fast corner than the base's. Every result output lost 0.07 ns of hold, and the repair could not reach the two
that went negative, because it worked only on the touched nets.

Fixes
-----

- fc1560c: a new flop is placed by the nets on its data input and output only, and tie nets place nothing. A flop
  that reads a macro output stays at that pin, like every SRAM read register of the base. The patch maps the new
  flops twice: the first mapping places them, the second picks the reset or tie net nearest to each of them.
- 733a45b and 4a92fb0: the data nets of every hold miss are opened to the repair, and there is a second repair
  round. Slow stages on touched paths are buffered before the resizer runs (this did not act on ECO 2).

The patch now puts held_rec[116:118] at 2,150 to 2,230 um beside the merge logic, the read registers at the
feature macro's pins, bridge and aperture_count in blob_match, and the result FIFO bits in res_tx:

::

   ECO PROOF: 33 reused nets proved equal to the patched logic (1281 cells in the miter)
   ECO PATCH eco2: 58 instances added (21 flops), 9 removed, 16 pins reconnected, 33 base nets reused and proved

The new flops joined leaves of their own clock and gate (for example clknet_4_15__leaf__121162_ for held_rec[116])
and chains 29, 30 and 31, which now hold 341, 342 and 345 flops. The route moved new cells by 39.6 um at most,
rerouted 125 nets and mended 7 antenna violations in a second route.

Timing
------

The flow's extraction, which read sign-off's setup slack exactly on route-06:

=============================================  ==========  ==========  ============  ============  ==========
point                                          setup slow  TNS slow    touched       touched       hold fast
                                               (ns)        (ns)        setup slow    hold fast     (ns)
=============================================  ==========  ==========  ============  ============  ==========
base, route-10 final                           -1.008      -24.8       +0.336        +0.168        +0.009
eco2-01 routed, before repair (stale base)     -2.492      -31.3       -2.492        -0.096
eco2-02 routed, before repair                  -1.008      -25.0       -0.155        +0.018        -0.239
eco2-02 after one repair round                 -1.008      -24.8       +0.054        +0.024        +0.008
=============================================  ==========  ==========  ============  ============  ==========

The setup miss of the whole design is the base's own path into the close_label gate. The hold miss before repair was
on three scan shift paths among the feature read registers (worst u_blob_acc.u_mem_feature_hi.rd_data[34]/SCD),
where the chain now runs through the new read registers on another clock leaf. Four delay cells (dlygate4sd3_1)
mended them, the resizer put 16 buffers on 12 nets and sized 2 cells, and the check after the round met every goal,
so the second round was not needed. No result output missed hold this time.

Count
-----

::

   ECO COUNT eco2: 86 instances added, 9 removed, 1 resized, 1 moved of 89475; 118 nets rerouted, 79 added,
   9 removed; fill cells 729233 in the base, 728726 after
   ECO COUNT PASSED

The 86 are the 58 of the patch, 16 repair buffers, 4 hold delay cells, 7 antenna diodes and one tie cell, and the
one resized and moved cell is _232963_ (nor2_2). The limits are 250 added or resized and 894 moved. The scan shift
check passed through all 32 chains with 10,577 flops, the base's 10,556 and the 21 new ones.

Sign-off
--------

The first whole run (signoff/ace_eco2.toml, -j 3, on the database of 733a45b) stopped at record, since
runs/signoff.csv had no row for ace_eco2. ``make eco-signoff`` now runs with --record, and its run on the database
above (``make eco-signoff ECO=eco2 ECO_CPUS=4-6 ECO_THREADS=3``) gave:

::

   FAIL  electrical   fanout: 2 pins over; worst clkbuf_0_u_pkt_rx.head_clk/X 16 (at most 8),
                      clkbuf_0_u_res_tx.data_clk/X 16 (at most 8)
   OPEN  slack        setup/func/slow_1p08V_125C: -1.0076 ns, u_run_label.seen_cur[188]$_DFF_PN0_/Q to
                      _244267_/GATE; 79 of 21808 endpoints miss, by 24.81 ns in all
   FAIL  clocks       slew/func/typ_1p20V_25C: 199.59 ps (at most 150), u_blob_match.ap1[1]$_DFF_P_/CLK; 1 of 10577
   SIGNOFF FAIL ace_eco2 (not signed off): 27 passed; failed: clocks, electrical; open: slack; not applicable:
   rebuilt, levels, faults, record

Equivalence with the patched synthesis (files.synth), rtl, the bench of the patched copy, gatesim, coverage,
mutants, frozen (with the 21 new clock sinks under except), crossings, routing, antenna, DRC, LVS, power and IR drop
all passed. Sign-off counts 79 cells added, 1 resized, 1 moved and 205 nets rerouted (diodes aside), and both goals
pass (eco_cells_changed = 80, cells_moved = 1). Hold is +0.008 ns at fast and +0.080 ns at slow.

Failed or not checked
---------------------

- The three misses are all route-10's own: the setup miss into the close_label gate, the two gate buffers with a
  fanout of 16, and clock slew at blob_match's registers (one pin here, 20 in route-10's run). The ECO touches none
  of those cells. Route-11, the closure stage of the base, is the database on which the ECOs are to be signed off.
- The touched paths keep +0.054 ns of setup at slow, against +0.336 ns in the base. The repair's goal is no
  negative slack, not the base's margin.
