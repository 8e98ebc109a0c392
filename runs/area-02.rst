area-02: the sized tree through the routed stages
=================================================

Area-02 took area-01's 400 um tree (commit 41253c2: flow/cts.tcl with leaves sized from their registers and hold
repaired to zero after the tree, routed hold margins of 0.01 ns) from the head's placement through the routed
stages, on 12 threads (cores 3 to 14). The front end was area-01's, reused by its content. The run was stopped in
the trim stage, because the closure stage had kept none of its rounds (below), and the flow was changed at the
cause.

.. image:: area-02-units.png

Standard cells by unit on the repair stage's database (``make units``). The res_tx registers of the slowest leaves
lie below u_mem_aperture, at the right.

Stages
------

=================  ========  =============================================================================
stage              minutes   result
=================  ========  =============================================================================
tree               about 18  -0.303 ns, TNS -0.537 ns at slow, hold -0.059 ns, 2,595,189 um2 with macros
global route       15.6      -0.897 ns before repair, -0.406 ns (TNS -116.2 ns) after, hold -0.061 ns
detailed route     20.7      0 violations; extracted setup -0.855 ns, hold -0.331 ns
repair, 3 rounds   41.2      -0.855, -0.679, -0.675 ns; hold -0.331, -0.013, +0.010 ns
closure, 4 rounds  53.3      kept round 0 (the repair's output): every later round missed hold
=================  ========  =============================================================================

The closure rounds, from close.log::

   Round 1: setup -0.678 ns (TNS -6.035 ns) at slow, hold 0.010 ns at fast, register clock slew 0.475 ns at slow, clock fanout 8
   Round 2: setup -0.069 ns (TNS -0.097 ns) at slow, hold -0.158 ns at fast, register clock slew 0.435 ns at slow, clock fanout 8
   Round 3: setup 0.059 ns (TNS 0.000 ns) at slow, hold -0.138 ns at fast, register clock slew 0.385 ns at slow, clock fanout 12
   Round 4: setup -0.007 ns (TNS -0.011 ns) at slow, hold -0.158 ns at fast, register clock slew 0.287 ns at slow, clock fanout 8
   Kept: the database after round 0

Cause
-----

After routing, 29 leaves had register clock slew over the closure stage's bound of 0.15 ns at slow, up to 0.475 ns.
Each was a leaf that the tree builder had put at its branch point, far from its registers, and that the tree stage
had sized down on placement parasitics. The worst, clknet_5_20__leaf_u_res_tx.entry_0_clk, is an sg13g2_buf_8 at
y = 542 um driving four registers within 35 um of each other at y = 230 um, across a macro. The router took it
around the macro, 1,452 um long, 1,020 um of it on Metal5::

   Wire capacitance: 0.0625 pF on placement parasitics, 0.330 pF extracted at slow
   driver output slew 0.243 ns, register clock pins 0.474 ns

Route-12's tree had the same leaves as sg13g2_buf_16, which held such wires under the bound. The closure stage
buffers a slow leaf beside its registers, which delays those registers' clocks by a buffer and breaks hold into them
(-0.158 ns), so none of its rounds met hold, and the stage kept the repair's database with its -0.678 ns.

Of the 2,262 leaves of the tree stage's database, 538 have a net whose box, buffer included, measures 200 um or more
in width plus height, and 279 measure 250 um or more.

Fix
---

flow/cts.tcl now moves every leaf buffer that drives only registers to their centre when it stands more than
50 um from it, before the leaves are checked and sized, so that the long wire moves to the net above, which a
branch buffer of the builder's size drives. On the head's placement this moved 464 leaves, and left the insertion
delay (mean 3.661 ns at slow) and the skew (0.971 ns) as they were without it (area-01's 400 um tree: 3.659 and
0.966 ns). A first routed check (area-03a, stopped in the repair stage at -1.028 ns and -0.185 ns of hold after
detailed routing) still had slow leaves, up to 0.503 ns: their nets also carried one of the builder's dummy load
inverters beside the buffer, so the move passed them by. The move now ignores dummy loads and takes them along. On
the head's placement it then moves 735 leaves, with clk_core's mean insertion delay at 3.653 ns and its skew at
0.954 ns at slow before repair (area-03's tree stage). No routed run has checked it yet.

Area and clock tree
-------------------

``make area`` on the repair stage's database (the closure stage's output), against route-12's fix stage
(runs/area-route-12.rst):

=================================  ==================  ==================
class                              route-12 fix        area-02 repair
=================================  ==================  ==================
scan flops                         10,556 / 670,637    10,789 / 685,341
clock tree buffers and inverters   4,238 / 162,846     4,105 / 89,708
clock gates                        134 / 4,133         132 / 4,072
hold delay cells                   2,349 / 38,358      1,434 / 23,417
signal buffers                     14,735 / 147,884    14,054 / 139,796
inverters                          6,965 / 48,624      6,726 / 43,121
ties                               1,459 / 10,589      1,496 / 10,857
logic                              49,023 / 448,106    50,318 / 472,058
standard cells                     89,459 / 1,531,178  89,054 / 1,468,369
with macros and the ECO allowance  48.59%              47.45%
=================================  ==================  ==================

=====================================  ==============  ==============
clk_core                               route-12 fix    area-02 repair
=====================================  ==============  ==============
leaf buffers (buf_4 / buf_8 / buf_16)  2,000           1,707 / 250 / 26
inner buffers (buf_8 / buf_16)         1,066           44 / 848
dummy loads                            648             704
registers per leaf                     4.69            4.85
buffers from port to register          14 to 25        11 to 24
insertion at slow, min / mean / max    3.087 / 3.582   2.842 / 3.537
                                       / 4.123 ns      / 4.116 ns
tree power at slow, OpenSTA activity   31.57 mW        22.52 mW
=====================================  ==============  ==============

The scan flops grew by 233 (the labeler change and span_fill's reset), the logic by 23,952 um2. Power is the
tree's own instance power at slow on OpenSTA's default activity (runs/area-route-12.rst says how it is counted),
not the workload's.

The resizer's power recovery was tried on this run's tree-stage database (``repair_timing -recover_power 100`` on
placement parasitics, 3 threads, outside the flow): it resized 737 cells for 939 um2 less and took TNS at slow
from -0.537 to -3.742 ns, so the flow does not use it.

Not run: the trim, fix and final stages, sign-off, and both ECOs. The sorter density of the ECO readiness check read
68.2% on this database, in a bin at the edge of the sorter's box that holds no sorter cell. The bins that hold the
comparators which ECO 1 changes (u_xsort.u_cmp_*, 116 bins) read 60.5% at most, against route-12's 60.0% (118
bins, measured the same way on its rebuilt final database), into which eco1-05 took ECO 1. The check now judges
those bins only and prints the box's densest bin (ACE plan, ECO readiness). On route-12's final database it
passes the density at 60.0% and still fails utilization at 48.59%.
