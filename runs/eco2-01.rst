eco2-01: ECO 2 on a stale copy of route-10's final database
===========================================================

Eco2-01 took ECO 2 (eco/eco2/rtl.patch, the bridge flag and the saturating aperture count) on a stale copy of
route-10's final database, with the same stages and cores as eco1-02 and at the same time. The patch changes six
check points, the feature memory's write data bits 52 to 54 of the high word and the result register's bits 20 to
22, and adds 21 flops: the three copies of feature bits 116 to 118 in blob_acc and their write and read registers,
blob_match's bridge and aperture_count, and both result FIFO entries' bits 20 to 22. Random simulation first took
two of the new nets for base nets, and SAT refuted both:

::

   not equal: patched u_blob_acc.combined[116] and base _030914_
   attempt 1: 2 reused nets refuted, simulated again with their counterexamples
   ECO PROOF: 33 reused nets proved equal to the patched logic (1276 cells in the miter)
   ECO PATCH eco2: 57 instances added (21 flops), 9 removed, 14 pins reconnected, 33 base nets reused and proved

The copy of the base was the same stale one as in eco1-02: the database of route-10's first final stage, written
before 28596d8, in which every output port was still joined to the net behind its port buffer. Route-10's final
database after 28596d8 passes the scan shift check through all 32 chains (10,556 flops), so the 8 broken chains
below were the stale copy's. This record stays as the record of what ran, and eco2-02 repeats the round on
route-10's own final database.

Each new flop took the nearest leaf of its clock and enables with fewer than 8 loads, for example
clknet_3_4_0_u_blob_match.feature_clk_leaf_048072 for u_blob_match.bridge, and went into a chain after the nearest
flop of its clock (3 in chain 14, 15 in chain 15, 3 in chain 16, at most 351 flops a chain). The route moved new
cells by 39.7 um at most, rerouted 110 nets and needed three routes for antenna violations (12, then 1, then none).

==============================================  ===============  =============  ==============  ==============
point                                           setup slow (ns)  TNS slow (ns)  touched setup   touched hold
                                                                                slow (ns)       fast (ns)
==============================================  ===============  =============  ==============  ==============
base (route-10 final, extracted by this flow)   -1.008           -24.8          +0.336          +0.149
ECO routed, before repair                       -2.492           -31.3          -2.492          -0.096
after the repair round                          -1.591           -28.9          -1.591          +0.088
==============================================  ===============  =============  ==============  ==============

The repair put 35 buffers on 17 nets over the fanout, slew or capacitance limit, sized 6 cells and added 4 hold
buffers, and 71 nets were routed again. What is left are the new held_rec flops' data paths, which the patch copied
from the patched synthesis:

::

   -1.591 u_blob_acc.p2_kind[1]$_DFF_PN0_ -> u_blob_acc.held_rec[118]$_SDFF_PP1_
   -1.075 u_blob_acc.p2_kind[1]$_DFF_PN0_ -> u_blob_acc.held_rec[116]$_DFF_P_

Hold at fast reads -0.063 ns after repair on the result outputs res_data[56] and res_data[55], against +0.009 ns
in the base; neither path was touched by the patch, and the cause was not found.

::

   ECO COUNT eco2: 115 instances added, 9 removed, 2 resized, 2 moved of 89475; 166 nets rerouted, 96 added,
   9 removed; fill cells 729233 in the base, 728610 after
   ECO COUNT PASSED

The 115 are the 57 of the patch, 39 repair buffers and 19 antenna diodes. 117 instances added or resized are under
the limit of 250, and 2 moved under 831.

Failed or not checked
---------------------

- Setup misses by 1.591 ns at slow on the new feature bits' merge paths, and hold by 0.063 ns at fast on two
  result outputs. A second repair round, or buffering of the held_rec data paths, was not run for lack of time.
- The scan shift check fails on the same 8 chains as the stale copy of the base, and the 21 new flops all sit in
  chains 14 to 16, which are among them, so their stitching is not checked by a shift.
- Of sign-off (signoff/ace_eco2.toml), only frozen and goals ran. frozen passed, the clock tree with the 21 new
  sinks that the configuration names, with cells_added 96, cells_removed 9, cells_resized 2, cells_moved 2 and
  nets_rerouted 264, and eco_cells_changed = 98 is within 250. goals failed only on the figures that the checks left
  out of the run give. The equivalence of the final netlist with the patched synthesis was not run. The 33 reused
  nets are proved by SAT in the patch script.
