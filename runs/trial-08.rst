Run trial-08: the head with the dividers' kept steps, from synthesis through the post-route repair
================================================================================================

Trial-08 took 5851404 (the stretch rows' double words, divider-03's kept radix-4 steps and the tree stage's launch
rule on paths that cross a gate) from synthesis in the frozen outline through the post-route repair. Placement ran
on 8 threads on cores 7 to 14 as make signoff runs it. The tree, global and detailed routing and the repair ran on 8
threads on cores 7 to 14 (make signoff runs them on 12 threads on cores 3 to 14), so the back end's figures are a
trial's. The pixel FIFO's change (pixdepth-01) came after it and is not in it. No sign-off check ran.

=====================  =========================================  =========================================
stage                  trial-08 (5851404)                         trial-07 (8f62c83, divider-02)
=====================  =========================================  =========================================
detail placement       -0.026 ns, TNS -0.2 ns, 2,515,370 um2      -0.463 ns, TNS -9.3 ns, 2,538,413 um2
floorplan check        45.6% (cells 1,368,136 um2)                46.0% (cells 1,391,178 um2)
clock tree             -0.009 ns, TNS -0.0 ns, 2,603,695 um2      -0.699 ns, TNS -17.4 ns
global route           -0.395 ns, TNS -52.0 ns, 2,622,986 um2     -0.759 ns, TNS -334.1 ns, 2,650,986 um2
                       (47.41%, 47.56% with the ECO allowance)    (47.92%, 48.06%)
detailed route         0 violations, 2 antenna violations         not run
repair                 -0.178 ns, TNS -3.3 ns, hold +0.010 ns,    not run
                       2,625,642 um2 (47.46%), 0 antenna
=====================  =========================================  =========================================

Areas are the flow's design area with the macros. Global routing had no overflow.

Paths
-----

After the tree the worst endpoints are span_fill's map words (-0.009 ns); no divider path is among them. At global
route the worst path is run_label's early close into its close registers, 8.27 ns of data path from
``seen_cur[50]`` (behind a gate, clocked at 3.495 ns) to ``close_row[8]`` (on the free tree, clocked at 3.075 ns)::

     3.495 ^ u_run_label.seen_cur[50]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    11.763 v u_run_label.close_row[8]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    -0.395   slack (VIOLATED)

Then come fresh_label and the group FIFO's head (-0.37 ns). The repair's rerouting cleared both antenna violations,
and after it the close registers are still the worst endpoints (close_row[15] -0.178 ns, close_label[6] -0.155 ns)
with no pin over the slew limit in the flow's report. Layout-01 gained 0.37 ns from its repair to its fix stage and
trial-03 0.36 ns, which these paths would need about half of.

The picture is runs/trial-08-units.png (make units on the repair database).

A free register clocked ahead of its launch
-------------------------------------------

A tree-stage rule that moves a free register behind a buffer of its own when its worst path in is within 0.3 ns
of failing, launched more than 0.10 ns after it, with 0.6 ns more slack on its paths out, was run on trial-08's
detailed placement on 4 threads on cores 3 to 6. It was not kept:

- It named its registers by their database names, which carry escaped brackets, so the timer found none of the
  pins of registers in arrays and the buffers of those leaves were inserted with no loads (RSZ-3015, STA-0363).
- It took clock gates on the free tree as free registers (span_fill's map gates).
- The stage ended at -0.088 ns, TNS -0.5 ns, against -0.009 ns and TNS -0.0 ns without it, and its log matched the
  stage's failure patterns, so the stage failed.

Not run
-------

The close, trim, fix and final stages, GDS, the ECO rounds and every sign-off check. The repair database was not
extracted by sign-off, so its slack is the flow's.
