Run strings-01: rebuffer strings removed after every setup repair before routing
================================================================================

The head's placements read the labeler's fresh-label loop 0.4 to 0.8 ns worse than area-06's (pitch-01). Strings-01
took the head's RTL (06294c8, the group FIFO at 64 words) from synthesis to global route with the flow of 35b310d,
on 8 threads on cores 7 to 14, to find the cause and judge the fix.

Cause
-----

The worst path of the head's placement (flow of 06294c8) ran from ``u_run_label.fresh[117]`` to ``fresh[243]``
through 41 ``sg13g2_buf_1`` in series, all within 32 um of each other::

   3.867 v _147202_/Y (sg13g2_nand4_1)
   4.088 v rebuffer49315/X (sg13g2_buf_1)
   ...                                        (39 more rebuffer cells, 0.10 to 0.12 ns each)
   8.555 v rebuffer49275/X (sg13g2_buf_1)
   8.867 v u_run_label.fresh[243]$_DFF_PN0_/D
  -0.810   slack (VIOLATED)

The string is a delay line, not a repeated wire. It was left by the resize stage's ``repair_timing -setup``, which
reported -0.029 ns on the cells before legalization, and the detail stage's legalization then read -0.810 ns. The
global-route stage already removed strings of three and more rebuffer cells (since route-03), but the resize and
tree stages did not, so the strings shaped the tree stage's repair and the placement that global routing started
from.

Fix
---

``remove_rebuffer_strings`` (flow/load.tcl) removes every string of three or more rebuffer cells and repairs setup
again by sizing only. It now runs after the setup repair of the resize stage, of the tree stage and of the
global-route stage.

================================  =====================  =====================================
stage                             flow of 06294c8         flow of 35b310d (strings-01)
================================  =====================  =====================================
resize, strings removed           none                    44 cells (one string of 41)
detail placement, WNS / TNS       -0.810 / -0.902 ns      -0.009 / -0.089 ns
tree, strings removed             none                    16 cells
tree stage, after repair          not run at 64 words     -0.760 / -34.5 ns
global route, before repair       not run at 64 words     -1.587 / -567.7 ns
global route, after repair        not run at 64 words     -0.379 / -31.7 ns, 4 string cells
================================  =====================  =====================================

For comparison, pitch-01's back end at 48 words with the old flow read -0.852 ns after the tree and -1.317 ns, TNS
-625 ns, after global routing, and area-06 read -0.468 ns at the same point. Global routing had no overflow
(Metal2 45.9%, Metal3 47.3%). Utilization at global route was 47.6% with the macros (cells 1,486,478 um2), close to
area-06's final 47.63%, so the room for the repairs after global route and for both ECOs is about 13,500 um2 of cells
under the specification's 48%.

.. image:: strings-01-units.png

*The global-route database by unit (make units).*

What still fails at global route
--------------------------------

After the tree the worst endpoints (63) were the group FIFO's word clock-gate enables, from run_cut's
``take_lit`` through run_cut's take decision and the group FIFO's pop into the gates (-0.760 ns). The launching
register sits behind run_cut's own clock gate and is clocked 0.86 ns after the word gates. After global route the
failing endpoints were 179 in run_label (``seen_prev``, ``free`` and ``close_row``, -0.35 ns at worst, the labeler's
usual paths), 88 in span_fill, 49 in the group FIFO (word gates, -0.379 ns) and 31 in blob_acc and blob_match. The
run was not taken further, since the RTL changes for the next layout change these paths.
