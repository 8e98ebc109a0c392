route-09: predecoded union history and buffered clock gates
===========================================================

Route-09 ran the flow of commit 0be0821 from synthesis on 8 threads (cores 7 to 14): route-08's flow with a
buffer beside every clock gate whose output spans more than 40 um, the resizer estimating changed nets from their
global routes in the repair stage, and run_label's predecoded union history (9a86621). It ended with an error in the second
repair round, and the RTL change was taken out again (43805f0).

=========================================  ==========  ==========  ==========  =============
point                                      WNS (ns)    TNS (ns)    hold (ns)   cells (um2)
=========================================  ==========  ==========  ==========  =============
detailed placement, ideal clocks           +0.006      0.000                   1,265,796
after the tree's repair                    -0.761      -99.5       +0.038      1,456,800
global route, after repair                 -1.379      -300.1      +0.020      1,468,239
detailed route, extracted (round 1)        -1.647                  -0.193
round 2, extracted                         -1.127                  -0.009
=========================================  ==========  ==========  ==========  =============

The tree stage buffered 13 clock gates, put 119 leaf buffers on 73 nets (one register clock pin left over the
bound) and 3 delay buffers at the root of the free tree, and brought the free and gated means to within 4 ps
(3.952 against 3.956 ns at slow). The skew at slow was 0.845 ns after the tree and 1.127 ns at global route,
against route-08's 0.746 and 1.415 ns. The floorplan check, its failing case and the early sign-off run passed on
the placed database (utilization 43.8% with the ECO allowance).

The predecoded history did not shorten the early close after layout. The tree's repair strung about 30 rebuffer
cells on a path from run_label's fresh vector (3.2 ns), and global route removed 198 such cells. At round 2 all but
four of the 29 failing endpoints started at the new mv_low registers:

::

   _231814_/GATE                            -1.127   from u_run_label.mv_low[12]$_SDFF_PN0_/Q
   u_run_label.close_label[3]$_DFF_PN0_/D   -1.110
   u_run_label.close_row[6]$_DFF_PN0_/D     -0.989

Route-08 missed the same endpoints by 0.547 ns from hist_loser. The change also let one more mutant survive (25
of 30 in the all-module draw, under the bar of 85%). A bench case aimed at that mutant (held_close) passes and
stays in, but it did not catch it: the mutant only moves an early close a cycle or more sooner, which the bench's
any-order compare of results cannot see (reasoned, not proved).

Not run
-------

The repair stage ended in its second round with RSZ-0074 (the resizer could not rebuild the global route of
net32847, 6 of 7 pins), read from its log after route-10 met the same error; see route-10. Route-09 has no final
database, GDS or sign-off run.
