Run trial-06: the head from synthesis through the post-route repair with the tree and port budgets of timing-05
==============================================================================================================

Trial-06 took 8500a99 (the row update, the core_rate bench run and the flow of timing-05) from synthesis in the frozen
outline through detailed routing and the post-route repair. Placement ran on 8 threads on cores 7 to 14 and the tree
and global route on 12 threads on cores 3 to 14, as make signoff runs them. Detailed routing and the repair ran on 8
threads on cores 7 to 14, as stages run by hand from the global-route database, so their figures are a trial's and
would differ at make signoff's 12 threads. No sign-off check ran.

=====================  =========================================  ======================================
stage                  trial-06 (8500a99)                         layout-01 (5be2966)
=====================  =========================================  ======================================
detail placement       -0.068 ns, TNS -0.4 ns, 2,511,399 um2      -0.286 ns, TNS -2.6 ns, 2,520,491 um2
clock tree             -0.151 ns, TNS -1.8 ns                     -0.388 ns, TNS -4.9 ns, 2,609,752 um2
global route           -1.285 ns, TNS -189.0 ns, 2,613,469 um2    -1.283 ns, TNS -514.9 ns, 2,631,438 um2
detailed route         0 violations, 0 antenna violations         0 violations
repair                 -0.914 ns, TNS -36.8 ns, hold +0.010 ns,   -0.822 ns
                       2,616,786 um2 (47.3%)
=====================  =========================================  ======================================

Areas are the flow's design area with the macros. Global routing had no overflow (Metal2 46.1%, Metal3 47.1% of
resource used).

Paths
-----

- After the tree the only failing endpoints are the dividers' step registers (g_cy[0] -0.151 ns, cx -0.129 ns).
- At global route the ratio divider's start path misses by 1.285 ns at ``u_div_ratio.remainder[14]``, as on
  layout-01's placement, while the free and gated registers no longer add skew (TNS -189 against -515).
- After the repair the worst path is run_label's close output, 8.78 ns of data path from ``seen_prev[99]`` (behind a
  gate, clocked 3.145 ns) to ``close_label[6]`` (clocked 2.918 ns), through about 40 cells of the labeler's early
  close::

     3.145 ^ u_run_label.seen_prev[99]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     8.998 ^ _166027_/Y (sg13g2_a221oi_1)        1.153 ns at a slew of 1.288 ns
    11.926 ^ u_run_label.close_label[6]$_DFF_PN0_/D
    -0.914   slack (VIOLATED)

  The dividers no longer lead after the repair. The close registers have carried their enable as a multiplexer
  since trial-03 (flow/synth.tcl), and trial-03's fix stage read them at -0.132 ns.

The launch rule of the tree stage (flow/cts.tcl) delayed the span_fill map gates by 17 buffers. It left the ratio
divider's step gate alone, because that gate's own step path was the worst path into and out of its registers. A
tree stage on the same detailed placement with the rule reading only paths that cross the gate's boundary, on 4
threads on cores 3 to 6, added 21 buffers (one at the ratio's step gate, two each at the group FIFO's head and tail
gates) and ended at the same -0.151 ns and TNS -1.8 ns. That rule is kept.

The picture is runs/trial-06-units.png (make units on the repair database).

Not run
-------

The close, trim, fix and final stages, GDS, the ECO rounds and every sign-off check. The repair database was not
extracted by sign-off, so its slack is the flow's. Utilization with the ECO allowance was not measured by the
floorplan check on the routed database.
