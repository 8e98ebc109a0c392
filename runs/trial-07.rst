Run trial-07: the stretch rows' double words and divider-02 through global route
===============================================================================

Trial-07 took 8f62c83 (stretch-01's double words and four-group takes merged with divider-02's comparator steps)
from synthesis in the frozen outline through global route. Placement ran on 8 threads on cores 7 to 14 and the tree
and global route on 12 threads on cores 3 to 14, as make signoff runs them. It was run to judge area and timing
before a make signoff, and no sign-off check ran.

=====================  =========================================  =========================================
stage                  trial-07 (8f62c83)                         trial-06 (8500a99)
=====================  =========================================  =========================================
detail placement       -0.463 ns, TNS -9.3 ns, 2,538,413 um2      -0.068 ns, TNS -0.4 ns, 2,511,399 um2
floorplan check        46.0% (cells 1,391,178 um2, allowance      45.5% in function-03
                       8,033 um2, core 5,532,294 um2)
clock tree             -0.699 ns, TNS -17.4 ns                    -0.151 ns, TNS -1.8 ns
global route           -0.759 ns, TNS -334.1 ns, 2,650,986 um2    -1.285 ns, TNS -189.0 ns, 2,613,469 um2
                       (47.92%), no overflow                      (47.24%), no overflow
=====================  =========================================  =========================================

Area
----

At global route the flow's design area with the macros is 47.92% of the core, 48.06% with the ECO allowance, before
routing and repair, which added about 0.3 points in layout-01. The specification's 48% with both ECOs is therefore
missed before detailed routing. Against trial-06 the design area at global route grew by 37,517 um2. Stretch-01
measured the changed units at about 15,000 um2 of placed cells and the rest as synthesis and placement choosing
otherwise in units that did not change.

Two syntheses with a delay target in the ABC area script (map, upsize and dnsize with -D) were run beside it on the
same RTL. With 7000 and 6500 the synthesized area was 4,356 um2 less and with 7.0 and 6.0 it equalled the flow's, so
ABC takes the target in picoseconds and the flow's script already maps for its own critical path. Neither was placed
or kept.

Paths
-----

- After the tree the launch rule delayed the step gates of g_cy[0] and the ratio divider, run_cut's take gate and
  run_label's free gate by one buffer each.
- At global route the worst endpoints are the centroid dividers' step registers (g_cy[0] -0.759 ns, cx -0.737 ns),
  then run_label's close registers (-0.710 ns). The ratio divider's start path no longer leads (divider-02).

Not run
-------

Detailed routing and the later stages, the ECO rounds and every sign-off check. The design was not taken further,
since it is over the area limit at global route.
