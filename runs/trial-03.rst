Run trial-03: the head with registered offsets, to global route
===============================================================

Trial-03 took 4672711's RTL (blob_match's offsets from registers and the aperture field's own select, after
trial-02) through the flow in the frozen outline: placement on 8 threads on cores 7 to 14, the back end first on 12
threads on cores 3 to 14 up to global route, then again from the tree to GDS on 8 threads on cores 7 to 14 (commit
ac731f4's flow). It is a trial, not make signoff, and no sign-off check ran on it.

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
-61.6 ns). Detailed routing was stopped in its first start.

To GDS
------

The second start reran the tree and the global route stage on 8 threads, with the same figures at both (-0.216 ns
after the tree, -0.531 ns, TNS -81.3 ns, at the stage's end), then went on to GDS. Detailed routing ended with no
violation (108 after its first pass) and one antenna violation, which the repair stage mended. Setup at slow, in the
flow's own timing with sign-off's extraction:

======================  =============================  ==================================
stage                   trial-03                       trial-01
======================  =============================  ==================================
repair, start           -1.175 ns, TNS -23.6 ns        -0.794 ns
repair, end             -0.488 ns, TNS -3.27 ns        -0.225 ns after round 1
closure                 -0.209 ns (one endpoint)       +0.018 ns after round 4
trim                    -0.205 ns, TNS -0.341 ns       -0.075 ns, not kept
fix                     -0.132 ns, TNS -0.232 ns       +0.035 ns
hold at fast            +0.010 ns                      +0.011 ns (sign-off)
final design area       2,617,606 um2 (47.3%)          2,592,321 um2
======================  =============================  ==================================

Areas are the flow's design area, macros included, and the percentage is of the core.

From the repair stage on, the worst endpoint was one inferred clock gate, the gate of run_label's close outputs
(close_label, close_row and close_mark, 25 registers), from seen_cur through the early close, about 7.3 ns deep::

   Startpoint: u_run_label.seen_cur[238]$_DFF_PN0_
   Endpoint: _249226_ (rising clock gating-check end-point clocked by clk_core)
   3.569 ^ u_run_label.seen_cur[238]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   10.913 v _249226_/GATE (sg13g2_slgcp_1)
   11.237 ^ _249226_/CLK (sg13g2_slgcp_1)
   -0.132 slack (VIOLATED)

The gate's clock pin arrives 2.54 ns after the clock edge, against 3.57 ns at the launching register, so the enable
loses about 1 ns to the gate. The next endpoints were the ratio divider's remainder from the aperture read register
(-0.066 and -0.034 ns). The fix stage buffered three weak drivers on those paths and resized two. Synthesis now keeps
those 25 registers' enable as a multiplexer, which moves the check to the registers' own clock pins. That has not
been laid out yet.

.. image:: trial-03.png

*Routing layers of trial-03's final GDS (make flow-final-picture's script).*
