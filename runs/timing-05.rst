Run timing-05: layout-01's misses at the tree and at global route
=================================================================

Timing-05 read layout-01's databases and sign-off reports again and mended three stages of the flow: the port
budgets after new parasitics, the fix stage's scope, and the clock tree's balance. The tree was judged on a copy of
layout-01's detail placement, through the tree and global route stages on 8 threads on cores 7 to 14 (layout-01 ran
its back end on 12). Two ways of mapping the dividers' step logic in synthesis were tried and neither was kept. No
RTL was changed, so the lone-result latency is unchanged. Nothing was routed in detail and no sign-off check ran.

Hold at scan_in[27]
-------------------

Sign-off's hold miss runs from scan_in[27] through its port buffer to a feature read register's scan input, -0.163
ns at slow and -0.116 ns at fast in both modes. The flow read the same path as +0.073 ns at fast. Each port budget
counts from a register that ``at_mean_arrival`` picks when the SDC is read, and every stage reads the SDC before any
parasitics. The flow's register for clk_core (``u_edge_step.g_lane[0].queue_entry[1][16]``) arrived at 3.727 ns at
slow on the extracted wires, 0.50 ns after the register mean, while sign-off's (``u_run_label.in1[79]``) arrived at
3.230 ns::

   flow:     3.727   v input external delay          (reference chosen before parasitics)
             0.334   slack (MET)
   sign-off: 3.230   v input external delay
            -0.162   slack (VIOLATED)

Every stage after the tree now reads the SDC again once new parasitics are in place (after each extraction and
after the first global route). On layout-01's final database with sign-off's SPEF, the flow then reads -0.162 ns at
slow and -0.114 ns at fast, as sign-off does. The fix stage also looked for hold misses at fast only, and the miss
is worse at slow. It now takes both corners.

Slew at _231128_
----------------

An o21ai_1 (``_231128_``) drives 496 um of wire to two loads, 2.853 ns of slew at slow against the limit of
2.507 ns. The miss stands in the electrical reports from the repair stage to the fix stage. repair_design judges the
net by its own estimate, and the fix stage mended slow nets only on paths within 0.05 ns of failing, which this net
is not on. The fix stage now mends every net with a pin over the slew limit at either corner, as it mends the slow
nets: a buf_4 beside a weak driver of a long wire.

On a copy of layout-01's trim database the fix stage now gives::

   Trim database: setup -0.468 ns at slow (TNS -9.184 ns), 3.298 ns at fast; hold -0.162 ns at slow, -0.114 ns at fast
   Round 1, 42 nets mended, 76 rerouted: setup -0.450 ns at slow (TNS -8.474 ns), 3.298 ns at fast; hold 0.020 ns at slow, -0.009 ns at fast
   Round 1: pins over the slew limit: 0
   Round 2, 3 nets mended, 6 rerouted: setup -0.451 ns at slow (TNS -8.486 ns), 3.298 ns at fast; hold 0.020 ns at slow, 0.000 ns at fast

Round 2 is kept, since a round that mends hold or slew alone is now kept when it is worse in none (setup within
2 ps). The session ended with a Tcl error on its last line, after the database was written, because flow/fix.tcl was
edited while the session read it. The edit was to a comment.

Clock tree
----------

At the tree stage on layout-01's placement the builder's latency buffers put the small gated subtrees of span_fill
and the group FIFO up to 0.54 ns after the register mean (``_255235_``, 26 registers, 4.212 ns against 3.672 ns),
while the map gates' registers sat near it. The free/gated balance then put two buf_16 at the free tree's root,
which delayed all 3,270 free registers, the aperture read registers among them. flow/cts.tcl now:

- hangs a gate whose registers are over 0.10 ns late on the net above its driving buffer, one buffer a pass, while
  it ends no more than 0.10 ns early and the fanout limit holds (212 buffers lifted over late gates);
- delays early gates as before (9 buffers);
- adds a buffer at the clock pin of a gate whose worst incoming path is within 0.3 ns of failing and launched more
  than 0.10 ns after its registers are clocked, while its outgoing paths keep 0.2 ns more slack (7 buffers: five
  span_fill map gates, a cy step gate and cx's quotient gate);
- puts no delay buffers at the free tree's root.

=============================================  ==========================  ==========================
figure (slow corner unless noted)              layout-01                   timing-05
=============================================  ==========================  ==========================
tree stage: register arrivals min/mean/max     3.362 / 3.690 / 4.251 ns    3.311 / 3.572 / 3.918 ns
tree stage: spread at slow / fast              0.890 / 0.517 ns            0.608 / 0.582 ns
tree stage: before repair WNS / TNS            -3.013 / -463.7 ns          -2.822 / -108.8 ns
tree stage: after repair WNS / TNS             -0.388 / -4.9 ns            -0.280 / -3.5 ns
tree stage: hold delay cells                   1,131                       1,125
tree stage: design area                        2,609,752 um2               2,608,050 um2
global route: spread at slow                   1.312 ns                    0.995 ns
global route: before repair WNS / TNS          -1.769 / -1,025.6 ns        -1.348 / -1,004.6 ns
global route: failing endpoints before repair  1,721                       1,481
global route: end WNS / TNS                    -1.283 / -514.9 ns          -1.106 / -216.8 ns
global route: hold at fast                     -0.075 ns                   -0.052 ns
global route: hold buffers placed              606                         322
global route: design area                      2,631,438 um2 (48%)         2,625,648 um2 (47%)
global route: overflow                         0                           0
=============================================  ==========================  ==========================

Layout-01's figures are those of its own stage logs, on 12 threads. The design area is the flow's, macros
included. make area on both global-route databases (scripts/area_classes.tcl, placement estimate):

=========================================  ==========================  ==========================
class at global route                      layout-01                   timing-05
=========================================  ==========================  ==========================
clock tree                                 4,245 cells, 69,283 um2     4,203 cells, 67,982 um2
hold delay cells                           1,733 cells, 28,299 um2     1,445 cells, 23,596 um2
standard cells                             92,057 cells, 1,483,468 um2 91,746 cells, 1,477,607 um2
utilization, with the ECO allowance        47.55%, 47.71%              47.45%, 47.61%
=========================================  ==========================  ==========================

The worst path at global route is still the ratio divider's start path, from the aperture read register to
``u_div_ratio.remainder[2]`` (-1.106 ns). The launch now arrives at 3.554 ns against 3.808 ns and the capture at
3.063 ns against 3.114 ns, so 0.49 ns of skew is left of 0.69 ns, with 8.69 ns of data path. The launch rule did
not fire on the ratio's step gate at the tree stage. There the worst path into the gate's registers and the worst
path out of them is the divider's own step path (-0.280 ns), which a buffer at the gate cannot change, so the rule
stops before it reaches the start path from the aperture read register (-0.228 ns). The rule should leave out paths
that both start and end behind the gate; that was not tried.

Divider mapping in synthesis
----------------------------

Two ways of mapping the logic in front of the dividers' registers with an ABC run of its own, ahead of the rest,
were synthesized and placed through detailed placement. Neither was kept:

=======================================  =================  ===================================
synthesis                                detail placement   worst divider endpoint
=======================================  =================  ===================================
layout-01 (one ABC run, area script)     -0.286 ns          u_div_ratio.remainder[6]
divider cone first, same script          -0.337 ns          u_div_ratio.remainder[10]; cy -0.200
divider cone first, Yosys's script,      -0.886 ns          u_div_ratio -0.886, cx -0.833,
-D 4000                                                     cy -0.718
=======================================  =================  ===================================

The flow's ABC script takes no delay target, so -D changes nothing with it. With no wires and no buffering the
first way read the step paths 1.8 to 2.1 ns better than layout-01's netlist, which placement did not bear out. The
ratio divider's start and step paths stay as in layout-01, about 8.7 ns of data path through two ripple chains of
nand2 and o21ai cells.

Not run or not checked
----------------------

- No RTL change, so make bench, make lone-latency, make cases-check and the equivalence did not run here.
- Detailed routing, the repair, close, trim and fix stages on the new tree, sign-off and the ECO rounds.
- The trial from synthesis with the new tree was stopped in its tree stage, because its synthesis change was not
  kept.
- The fix stage on a database of the new tree. The repair stage, which now reads the port budgets on the extracted
  wires, may mend the scan_in misses before the fix stage sees them; that was not run.
- The utilization above is at global route. Layout-01 grew from 47.71% there to 47.95% at its final database, and
  the new tree's growth after global route is not known.
