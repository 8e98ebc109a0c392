Run cts-01: clk_core's register spread and the SRAM clock advance (tree stage on area-06's placement)
=====================================================================================================

Area-06 (release 1.1) read a register arrival spread of 1.51 ns at slow on its extracted final database, against
1.04 ns in route-12 (release 1.0), after flow/cts.tcl moved to the smaller tree of runs/area-05.rst. Cts-01 traced
the cause on area-06's own databases and ran the tree stage alone on area-06's detail placement, once with the
script of release 1.1 and once with the change, both at 4 threads on cores 0 to 3. The 4-thread run of the old
script gave exactly the figures of area-06's 12-thread tree stage. Nothing after the tree stage was run on the
change, so the routed figures of this tree come from the next base (ACE plan, Clock tree).

Cause
-----

We split the registers by where they hang in the tree and compared their arrivals at slow at the tree stage, at
global route and on the extracted final database of area-06.

====================================  =======  ========================  ========================  ========================
registers (area-06)                   count    tree stage (ns)           global route (ns)         final, extracted (ns)
                                               min / mean / max          min / mean / max          min / mean / max
====================================  =======  ========================  ========================  ========================
free tree, whole leaves               2,976    3.448 / 3.621 / 3.875     3.485 / 3.573 / 3.799     3.451 / 3.551 / 3.774
free tree, split leaves               140      3.490 / 3.726 / 3.990     3.479 / 3.656 / 3.841     3.459 / 3.641 / 3.857
gated, whole leaves                   5,719    3.034 / 3.662 / 3.918     2.975 / 3.603 / 3.923     2.886 / 3.516 / 3.960
gated, split leaves                   692      3.507 / 3.790 / 4.052     3.270 / 3.747 / 4.226     3.223 / 3.693 / 4.359
behind a gate behind a gate           101      3.053 / 3.128 / 3.303     2.942 / 2.996 / 3.114     2.849 / 2.911 / 3.085
====================================  =======  ========================  ========================  ========================

- Split leaves, new in release 1.1. The leaf step hangs its group buffers under the builder's leaf buffer, so the
  856 registers of the 229 split nets sit one level below the tree that the builder balanced, 0.10 to 0.13 ns late at
  the tree stage. Once routed, the builder's long net to the group buffers detours, and the latest register of the
  tree is a split leaf (4.359 ns, against 3.960 ns for whole gated leaves)::

     u_res_tx.entry_1[11]$_DFF_P_/CLK                       tree stage 3.892 ns, final 4.359 ns
       clkbuf_5_23__f_u_res_tx.entry_1_clk  buf_16  span 316 um fo 3  in 3.607 / 3.701
       clknet_5_23__leaf_..._leaf_N         buf_4   span  22 um fo 2  in 3.746 / 4.053  stage 0.145 / 0.305

  Without its split leaves, area-06's global route would read 0.98 ns, as route-12's tree did on the same placement
  (area-01's trial).
- A gate behind a gate, present in route-12 too. u_run_cut's prep gate drives one register and a second clock gate
  with 101 registers. The builder balances a gate's subtree only against the tree that drives the gate, so the inner
  gate got no latency buffers and its registers arrive 0.53 ns before the register mean at the tree stage and 0.60 ns
  at final. They set the early end of the spread in every database.
- Not causes. The clock gates moved beside their registers are neither early nor late as a class (gated whole leaves
  are within about 0.04 ns of the free tree's mean), and the SRAM branches hang on the tree after it is built. The
  400 um trunk spacing leaves nets of up to 1,136 um in the gates' own tree, whose placement estimate is off by -0.30
  to +0.09 ns against extraction. That moves whole gated subtrees and is most of what remains after the fix.

Fix
---

- A split net whose builder's buffer is left driving only group buffers (and the builder's dummy loads) loses that
  buffer, and its group buffers hang on the net above where that net stays within the fanout limit of 8. That
  applied to 105 of the 229 split nets. The other 124 keep the extra level, and their reasons were not counted.
- A clock gate whose registers arrive more than 0.15 ns before the register mean gets sg13g2_buf_4 buffers at its
  clock pin, outer gates first, up to 8. Only the prep gate qualified (4 buffers), which brought its inner gate's
  registers to 3.574 to 3.903 ns.

Both rules find their objects by query, so they apply to a changed netlist as they stand.

Figures
-------

Tree stage, placement parasitics, clk_core. Port registers are those on paths from or to the packet and result
ports (228 registers); port skew is the largest distance of a port register's arrival from the register mean.

===========================================  ==========================  ==========================
figure                                        release 1.1 script          cts-01
===========================================  ==========================  ==========================
insertion at slow, min / mean / max           3.034 / 3.654 / 4.052 ns    3.357 / 3.655 / 4.013 ns
register spread at slow / fast                1.018 / 0.530 ns            0.657 / 0.457 ns
port skew at slow / fast (limit 0.5 ns)       0.336 / 0.223 ns            0.203 / 0.215 ns
setup WNS / TNS at slow after the repair      -0.301 / -0.615 ns          -0.301 / -0.674 ns
hold WNS at slow / fast after the repair      -0.049 / -0.059 ns          -0.049 / -0.048 ns
hold delay cells placed by the stage          837 (13,668 um2)            788 (12,868 um2)
clock tree (make area)                        4,581 cells, 102,348 um2    4,409 cells, 95,788 um2
utilization with the ECO allowance            47.30%                      47.16%
SRAM clock offset at slow, mean               -0.739 ns                   -0.740 ns
===========================================  ==========================  ==========================

The setup WNS is the labeler's fresh-label loop in both runs. The tree is smaller because the lifted nets lose the
builder's buffers and their dummy loads.

SRAM clock advance
------------------

Eight of the 15 SRAM clock pins of area-06 arrive less than the plan's 0.76 ns ahead of the register mean at slow
(0.572 ns at the least), and every macro pin passes setup and hold at sign-off. We read sign-off's own paths of
area-06 at slow and fast and the clock arrivals at the macro pins on sign-off's parasitics, one corner a session.
"Hold without delay cells" takes the delay of the hold delay cells in front of each input out of the slack, read as
arrival differences at the cell pins (an estimate where a delay cell also feeds other loads).

==============  ===============  ==========================  ==============================  ==============  ===============
clock pin       advance, slow /  hold slack, slow / fast     advance for hold without delay  read setup      input setup
                fast (ns)        (ns)                        cells, slow / fast (ns)         slack, slow     slack, slow
==============  ===============  ==========================  ==============================  ==============  ===============
feature_hi A    0.844 / 0.341    0.205 / 0.039               1.062 / 0.457                   2.729           0.898
feature_lo A    0.930 / 0.407    0.032 / 0.014               1.128 / 0.488                   2.997           1.460
aperture A      0.897 / 0.383    0.846 / 0.317               0.052 / 0.066                   1.327           0.960
bank0_hi B      0.919 / 0.407    0.338 / 0.145               0.581 / 0.263                   1.647           2.761
bank0_lo B      0.910 / 0.401    0.134 / 0.078               0.776 / 0.323                   1.616           2.385
bank1_hi A      0.593 / 0.237    0.481 / 0.152               0.112 / 0.085                   1.216           4.524
bank1_hi B      0.712 / 0.242    0.292 / 0.028               0.674 / 0.304                   1.216           3.483
bank1_lo B      0.713 / 0.242    0.355 / 0.089               0.358 / 0.153                   1.518           3.294
equiv B         0.572 / 0.239    0.267 / 0.106               0.305 / 0.134                   2.212           5.098
runs A          0.582 / 0.266    0.058 / 0.031               0.524 / 0.235                   0.733           3.196
runs B          0.717 / 0.301    0.284 / 0.121               1.009 / 0.426                   0.733           4.521
==============  ===============  ==========================  ==============================  ==============  ===============

The read ports of the edge banks, equiv A and the other pins not listed need 0.20 ns or less for hold. What follows:

- The read path does not bind at these placements. Its least slack at slow is 0.733 ns, at the run memory with an
  advance of 0.582 ns.
- Setup into the macros bounds the advance from above. The least input setup slack is 0.898 ns, at feature_hi with
  0.844 ns of advance, so about 1.7 ns would be allowed there.
- Hold without delay cells needs a different advance at each pin, set by the write data: 1.06 to 1.13 ns on the
  64-bit feature macros, 1.01 ns on the run memory's write port, 0.36 to 0.78 ns on the edge banks' write ports.
  A single minimum of 0.76 ns neither clears the feature macros nor is needed by the eight pins below it. Six of those
  pass hold with no delay cells, and two (bank1_hi B, runs B) with the delay cells that the repair stages place. In
  all, 71 macro input pins of area-06 have delay cells.

The plan therefore keeps 0.8 ns as the tree's target and states the window that sign-off's paths set, in place of
the minimum (ACE plan, SRAM timing). Bringing the pins in with the tree was not tried: the SRAM branch rounds of
flow/cts.tcl move some pins between taps from round to round (bank1_hi A from -0.63 to -1.17 ns and back).

Not run or not checked
----------------------

- Global route, routing, closure, sign-off and make area on a final database of the changed tree. The spread, port
  skew and utilization after routing come from the next base.
- Setup TNS after the stage's repair is 0.06 ns worse with the same WNS; whether closure recovers it was not checked.
- The 124 split nets that keep the extra level, the two small gates that the builder delayed by about 0.3 ns too much
  (_249347_, _249374_) and tighter clustering of the gates' own tree.
- The SRAM table reads area-06's base database only, not the ECO databases.
