Run trial-03: the head with registered offsets, to global route
===============================================================

Trial-03 took 4672711's RTL (blob_match's offsets from registers and the aperture field's own select, after
trial-02) through the flow in the frozen outline: placement on 8 threads on cores 7 to 14, the back end on 12
threads on cores 3 to 14. It is a trial, not make signoff, and no sign-off check ran on it.

Stages
------

======================  =================================  ==================================
stage                   trial-03 (4672711 RTL)             trial-01 (648b9c0 RTL)
======================  =================================  ==================================
detail placement        -0.013 ns, TNS -0.013 ns,          +0.002 ns, 2,463,515 um2
                        2,480,383 um2
tree, after repair      -0.216 ns, TNS -1.612 ns,          -0.157 ns, TNS -0.68 ns
                        2,590,996 um2
global route            -4.075 ns before repair,           -1.881 ns before repair,
                        -0.623 ns, TNS -106.3 ns after     -0.434 ns, TNS -61.6 ns after
                        setup repair; no overflow
======================  =================================  ==================================

After the tree the worst endpoints were clock gate enables (run_label's from seen_cur, -0.216 ns, and the feature
gate behind blob_acc's response stage, -0.170 ns) and run_label's close_row (-0.149 ns); blob_match's record paths of
trial-02 were gone. After the global route stage's setup repair the worst endpoint was the ratio divider's
remainder (u_div_ratio.remainder[10], -0.623 ns), through the narrow steps of its start cycle on the aperture read.

The global route stage stopped
------------------------------

The stage's setup repair left 27 rebuffer cells in strings of three or more, and their removal stopped the stage on
GRT-0267 (net _086407_ has disconnected segments), an exception in the parasitic update that the removal of a
buffer makes while the parasitics come from global routes. The same stop came with the removal inside an
incremental global route and with a whole new global route after it, since the update comes within the removal
itself. The stage now estimates parasitics from placement while the strings go, routes the whole design again, and
repairs the paths by sizing only. On trial-03 that passed the removal: the new route had no overflow, and the sizing
repair after it read -0.597 ns, TNS -117.2 ns, at the same ratio remainder, so the removal did not gain here. The
stage ended at -0.531 ns, TNS -81.3 ns, after its hold repair and antenna repair (trial-01: -0.434 ns, TNS
-61.6 ns). Detailed routing was running when this record was written, so the head's layout has not reached its
repair stages, and whether those close the ratio's start steps, as they closed trial-01's -0.434 ns, is not known.
