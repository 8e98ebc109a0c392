Run trial-04: the head with the three mends, placed and routed globally
=======================================================================

Trial-04 took 48bf097's RTL and flow (the 4-cycle reads of label-rate-02, the row-above limit of above-limit-01, the
pair take of pairs-01, and synthesis that keeps run_label's close registers ungated) through the flow in the frozen
outline on 8 threads on cores 7 to 14, to the end of the global route stage and then through detailed routing into
the repair stage's first round, where it was stopped. It is a trial to judge the mends' timing and area, and no
sign-off check ran on it.

=====================  ===================================  ===================================
stage                  trial-04 (48bf097)                   trial-03 (4672711)
=====================  ===================================  ===================================
detail placement       -0.126 ns, TNS -2.6 ns,              -0.013 ns, 2,480,383 um2 (44.8%)
                       2,519,712 um2 (45.5%)
tree, after repair     -0.828 ns, 2,625,405 um2 (47.5%)     -0.216 ns, TNS -1.612 ns,
                                                            2,590,996 um2
global route           -1.559 ns before repair, -0.573 ns,  -4.075 ns before repair, -0.531 ns,
                       TNS -68.0 ns at the stage's end,     TNS -81.3 ns at the stage's end,
                       2,641,007 um2 (47.7%), no overflow   2,611,684 um2 (47.2%), no overflow
=====================  ===================================  ===================================

Areas are the flow's design area, macros included, as a share of the core. Synthesis left run_label's 25 close
registers ungated, as intended, and inferred 67 clock gates.

Paths
-----

- Placement: span_fill's map words from its group counter (-0.126 ns), with ideal clocks.
- After the tree: the inferred gate of blob_acc's 128 write-data registers (mem_wr_data), whose enable now starts at
  blob_match's close register (close_held) and passes the feature port's grant, 7.6 ns deep, while the gate's clock
  pin arrives 1.26 ns before the launching register's (-0.828 ns). Trial-03 read -0.170 ns at the same gate, from
  blob_acc's response stage.
- Global route: the ratio divider's start steps from the aperture read register (u_div_ratio.remainder[4],
  -0.573 ns, and its quotient and remainder bits to -0.500 ns), then a cy divider of the new record banks from its
  bank's area register (g_cy[0].u_div_cy.remainder[9], -0.519 ns). The gate path of the tree was repaired there.

Area
----

The head places 39,329 um2 (0.71 points) larger than trial-03 and ends global routing 0.53 points larger. Trial-01
and trial-03 each gained 2.3 to 2.5 points from detail placement to their final databases, so this base would end
near 48.0% of the core, and with both ECOs at or over the specification's 48%. The head's layout therefore needs
area back, most of it in blob_match's second record bank (188 flops in unit synthesis, label-rate-02), and the two
paths above mended, before make signoff can pass.

Detailed routing ended with no violation and no antenna violation, at 2,641,143 um2. The repair stage's first
extraction read setup -0.611 ns and hold -0.080 ns (trial-03: -1.175 ns and -0.093 ns), and the stage was stopped in
its first round.

Not run
-------

The rest of the repair stage, the close, trim and fix stages, GDS, the ECO rounds and every sign-off check.
