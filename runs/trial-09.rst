Run trial-09: span_fill's pixel tests without serial chains, to global route
============================================================================

Layout-03 (make signoff of 76554a8) reached global route at -0.854 ns with 1,307 of its 1,640 failing endpoints in
span_fill, and every one of them ended at a map word or the partial map. The worst path ran 8.09 ns of data from
``g_window[0].entry_group[7]`` to ``map_word[1117]``, about 55 cells, most of them at drive 1 or 2.

In unit synthesis at the slow corner (ABC's area script, no wires) the pixel data settled at 4.91 ns, and 2.2 ns of
that was the running maximum of the crossing offsets. Two changes take the serial chains out of the pixel tests:

- Each pixel ANDs constant compares of every offset up to k with its own index (0aac688, trial-09). The map word's
  data arrives at 4.27 ns against 4.93 ns, and the unit is 7,230 um2 smaller.
- The tests for a winding count of 0 or 1 come from prefix sums of the crossing steps, not from the serial count
  (977ea76, run in trial-10 at ff60725). The pixel data settles 0.18 ns sooner with the names kept, and the unit
  is 2,300 um2 smaller.

make equiv proves span_fill equal to 76554a8 after each change, and fails on a copy with one compare made strict and
on a copy with the 0-or-1 bound moved to 2.

Each trial ran from synthesis in the frozen outline to global route on 3 threads on cores 0 to 2. Trial-09b ran
76554a8 the same way as a control, and its figures equal layout-03's at every stage up to global route, where
layout-03 placed on 8 threads and ran the tree and global route on 12. So these stages give the same result at 3,
8 and 12 threads, and the differences below come from the RTL.

=====================  ==========================  ==========================  ==========================
stage                  trial-09b (76554a8)         trial-09 (0aac688)          trial-10 (ff60725)
=====================  ==========================  ==========================  ==========================
synthesis              2,773,889 um2               2,735,774 um2               2,733,627 um2
detail placement       +0.019 ns, TNS 0.0 ns       -0.256 ns, TNS -7.1 ns      -0.186 ns, TNS -0.2 ns
                       2,491,495 um2               2,484,743 um2               2,493,683 um2
clock tree             -0.134 ns, TNS -1.0 ns      -0.037 ns, TNS -0.1 ns      -0.011 ns, TNS -0.0 ns
global route           -0.854 ns, TNS -443.8 ns    -0.262 ns, TNS -23.5 ns     -0.493 ns, TNS -15.4 ns
                       2,595,342 um2 (46.91%)      2,597,047 um2 (46.94%)      2,610,995 um2 (47.20%)
hold at global route   +0.014 ns                   -0.095 ns                   -0.089 ns
=====================  ==========================  ==========================  ==========================

Synthesis areas are Yosys's chip area with the macros, the others the flow's design area with the macros.
Global routing had no overflow in any trial. Hold is repaired after detailed routing.

Failing endpoints at global route by unit (the flow's timing with global route parasitics):

=============  ===================  ===================  ===================
unit           trial-09b            trial-09             trial-10
=============  ===================  ===================  ===================
span_fill      1,307, -0.854 ns     165, -0.262 ns       27, -0.282 ns
xsort          141, -0.409 ns       70, -0.169 ns        102, -0.432 ns
run_label      39, -0.593 ns        30, -0.248 ns        31, -0.322 ns
blob_match     46, -0.576 ns        22, -0.188 ns        3, -0.493 ns
group_fifo     45, -0.568 ns        2, -0.201 ns         1, -0.042 ns
blob_acc       13, -0.397 ns        5, -0.147 ns         18, -0.281 ns
=============  ===================  ===================  ===================

Trial-10's worst path is blob_match's cx divider (``cx_area[2]`` to ``u_div_cx.remainder[5]``, -0.493 ns), then
the sorter's slots fed from edge_step's lane registers. These units did not change, and their slack moves by
0.2 to 0.3 ns with the placement around them, as it did between trial-09 and trial-10.

Not run
-------

Detailed routing, the post-route stages, GDS, the ECO rounds and every sign-off check. The head's next make signoff
will show whether the post-route stages close the remaining paths. Layout-03 gained 0.59 ns from its global route to
its fix stage.
