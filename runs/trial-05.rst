Run trial-05: the merged head through the clock tree, and the tree's buffer sizes
================================================================================

Trial-05 took 4733244's RTL (the row end hold of end-hold-01 merged on the head of trial-04) with synthesis without
the Kogge-Stone carry map (adders-01) through the flow in the frozen outline on 8 threads, cores 7 to 14, to the end
of the clock tree stage. Its tree, with a buf_16 root as the flow then built it, left a larger miss and more area
than the placement promised, so the tree stage was run twice more on the same detailed placement: once with
``-tree_buf sg13g2_buf_8`` and once with ``-root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8``. The last went on into
global routing on 12 threads and was stopped there with the session, and its database was not kept. It is a trial
to judge the tree's sizes, and no sign-off check ran on it.

=====================  =====================================================
stage                  trial-05 (4733244, 8 threads)
=====================  =====================================================
detail placement       -0.302 ns, TNS -17.4 ns, 2,521,389 um2 (45.6%)
=====================  =====================================================

=====================  ======================  ======================  ======================
tree, after repair     buf_16 root             buf_8 trunk             buf_8 root and trunk
=====================  ======================  ======================  ======================
setup at slow          -0.344 ns               -0.197 ns, TNS -4.7 ns  -0.213 ns, TNS -3.1 ns
flow design area       2,636,763 um2 (47.7%)   2,629,211 um2 (47.5%)   2,613,442 um2 (47.2%)
registers' arrivals    spread over 0.829 ns    0.653 ns                0.952 ns
=====================  ======================  ======================  ======================

Areas are the flow's design area with the macros, as a share of the core. The arrivals' spread is the latest less
the earliest clock arrival at the registers at the slow corner. With the trunk buffer alone set to buf_8, 658 buf_16
were left in the tree, since the builder still sizes from its list. Setting the root as well left 23,321 um2 less
than the buf_16 root for a slightly worse slack after the tree's repair and a wider spread of arrivals, which the
tree's repair and the later stages absorb only if the skew is useful. Global routing of the last variant read
-1.308 ns before its repair.

Paths
-----

- Detail placement: a cy divider of the record banks (g_cy[1]), with ideal clocks, -0.302 ns.
- After the tree: the variants' worst paths were not written down before their databases were lost with the
  machine's cache, so this record gives their slack only.

Decision
--------

The flow builds the tree with a buf_8 root and trunk (flow/cts.tcl): of the three it left the most area, and area
is what binds the head's layout with both ECOs against the specification's 48%. Its projected end, from the gain
that trial-04 showed from the tree to its repair stage, is about 2,636,700 um2, 47.8% of the core with the ECO
allowance, against 48.0% for trial-04.

Not run
-------

Global routing's repair, detailed routing, the later stages, GDS, the ECO rounds and every sign-off check on any of
the three variants. make signoff on the head takes the last variant's settings from synthesis.
