area-01: a clock tree sized from its loads
==========================================

Route-12 missed the specification's 48% utilization with both ECOs (48.59% with the ECO allowance), and the
labeler change adds about 0.5 points on top. The area class table of route-12 (runs/area-route-12.rst) puts the
clock tree first among the causes: 162,846 um2, 10.6% of the standard-cell area, 3,347 of its buffers
sg13g2_buf_16, because the tree builder gives every buffer the root buffer's size. The leaves drive 8 registers
each at 0.05 pF, where an sg13g2_buf_4 holds the slew bound.

We tried the tree on route-12's placement first, then took three trunk spacings and route-12's own tree through the
tree and global-route stages on the placement of the RTL at the head (commit bf87e49: the labeler change and
span_fill's reset), and kept the best.

Trials on route-12's placement
------------------------------

Each trial ran the tree stage's script with one change at a time, on route-12's rebuilt detail-placement database,
on 4 threads. The figures are read before timing repair, on placement parasitics at slow.

=====  ===================================================  =======  ==========  =========  =========  ========  =========
trial  tree                                                 buffers  tree um2    mean ns    skew ns    clk_pix   TNS ns
                                                                                                       skew ns
=====  ===================================================  =======  ==========  =========  =========  ========  =========
t0     route-12's settings                                  3,534    156,187     3.731      0.824      0.114     -76.9
t2     builder given buf_2/4/8, sink buf_4, tree buf_8      3,574    108,626     3.898      0.847      0.093     -222.4
t6     every buffer sized down to 0.15 ns of slew           3,512    44,612      5.122      1.514      0.488     -326.9
t8     leaves sized buf_4 or buf_8 (0.15 ns)                3,514    91,143      3.761      0.832      0.234     -146.0
t9     t8 with trunk buffers 600 um apart                   2,854    61,064      3.509      0.971      0.388     -59.1
t10    t8, 400 um, nets over fanout 8 split                 3,291    80,454      3.549      0.666      0.425     -117.2
t11    t8, 600 um, nets over fanout 8 split                 3,042    65,498      3.534      0.959      0.406     -55.5
=====  ===================================================  =======  ==========  =========  =========  ========  =========

- The builder keeps the root buffer for every branch point even when given smaller buffers (t2), so only its trunk
  repeaters shrink.
- Sizing every buffer (t6) halves the area again but adds 1.4 ns of insertion delay and 0.7 ns of skew, because the
  builder balanced the tree with the delays of the buffers that it placed. Only the leaves are sized.
- At 600 um the builder hangs up to 32 buffers on the root net of a small gated tree (t9), over the fanout limit of 8.
  The stage now groups the sinks of any clock net over 8 behind buffers of their own.

A trial of t11 through the stage's timing repair counted 1,931 delay cells with a hold margin of 0.05 ns and 1,069
with none (route-12's own stage: 1,830). An earlier commit message gave 377 for the first, which is the count of
the repair's insertions, not of cells.

Trunk spacing on the head's placement
-------------------------------------

Each variant ran make flow-groute from the same placement (build/flow/detail, reused by its content). Variant 600
ran the stage with a hold margin of 0.05 ns on 12 threads, the others with a hold margin of 0 on 6 threads (3 for
route-12's tree). Route-12's tree here is flow/cts.tcl of commit 65b24e7, with its hold margin of 0.05 ns.

===========  =======  =======  ===========  ===========  ===============  ===============  =======  ==========
tree         mean ns  skew ns  WNS ns       TNS ns       WNS ns global    TNS ns global    hold ns  standard
             (slow)   (slow)   after tree   after tree   route, before    route, before    after    cells um2
                                                         and after        and after
===========  =======  =======  ===========  ===========  ===============  ===============  =======  ==========
route-12's   3.842    1.063    -0.401       -0.557       -1.498 / -0.540  -479.7 / -77.6   -0.033   1,551,292
200 um       3.895    1.021                              -0.933 / -0.569  -521.8 / -231.3  -0.064   1,479,817
400 um       3.659    0.966                              -0.897 / -0.406  -484.7 / -116.2  -0.061   1,462,314
600 um       3.680    1.220    -0.610       -4.649       -1.371 / -1.012  -530.1 / -102.0  -0.093   1,474,563
===========  =======  =======  ===========  ===========  ===============  ===============  =======  ==========

Mean and skew are of clk_core's register clock pins before repair. Standard cells are counted by ``make area`` on
the global-route database (600 um: design area less the macros).

The head's placement misses more than route-12's did at the same point with every tree. With route-12's own tree
it ends global routing at -0.540 ns (route-12: -0.144 ns), and its worst paths are the labeler change's fresh-label
search in run_label (fresh to fresh through label_lowest, about 45 cells) and clock-gate enables. The 400 um tree
leaves the least miss of the new trees, 0.13 ns less than route-12's tree here, at 39 ns more TNS, and
88,978 um2 less area.

Class table on the global-route database, ``make area``:

=================================  ==================  ==================
class                              route-12's tree     400 um tree
=================================  ==================  ==================
scan flops                         10,789 / 685,295    10,789 / 685,304
clock tree buffers and inverters   4,354 / 168,824     4,105 / 89,708
clock gates                        132 / 4,072         132 / 4,072
hold delay cells                   1,758 / 28,707      1,173 / 19,155
signal buffers                     14,038 / 138,390    14,013 / 138,252
inverters                          6,726 / 43,087      6,726 / 43,088
ties                               1,496 / 10,857      1,496 / 10,857
logic                              50,318 / 472,060    50,318 / 471,878
standard cells                     89,611 / 1,551,292  88,752 / 1,462,314
with macros and the ECO allowance  48.95%              47.33%
=================================  ==================  ==================

Decision
--------

flow/cts.tcl builds the tree with trunk buffers 400 um apart, splits any clock net over the fanout limit, sizes the
leaves, and repairs hold to zero. The routed stages repair hold with a margin of 0.01 ns, under the 12 ps by which
the flow reads hold worse than sign-off (runs/correlation.rst). Run area-02 takes this tree to GDS.

Not done here: the trials ran a copy of the stage's script outside the repository, and none of the variants was
routed in detail. Inner tree buffers sized to buf_8 (trial r3, 327 of them) moved the SRAM clock advance at slow
from -0.74 to -0.61 ns, against the plan's 0.8 ns, and were left out.
