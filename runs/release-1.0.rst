Release 1.0: the release runs of the base and both ECOs
=======================================================

``make signoff`` in a fresh checkout (started on commit 4502b13, with commit 0694e65's ECO fix stage taken in while
the base's sign-off ran, see the README) built route-12, eco1-05 and eco2-04, recorded each whole sign-off run's
figures in runs/signoff.csv, and wrote and checked the views of all three databases. The release runs then judged
the same three databases with ``signoff run --release``, which compares every main figure with that record. The
release runs ran in the same checkout, at commit 0694e65, after the make signoff.

Release 1.0 is not signed off. The specification signs the design off when one make signoff gives SIGNOFF PASS at
every level and the project's own scripts pass. Each of the three sign-off runs passed, and so did every project
script except the ECO readiness check, which misses utilization with both ECOs (48.59% against the specification's
48%) and the plan's sorter density (68.0% against 60%). make signoff exits with that failed step. The block is not
signed off until that utilization is met, or until three well-founded attempts have missed it and the miss is
listed with its best figure and cause.

==================  ================================  ==============================================
database            whole sign-off run                release run
==================  ================================  ==============================================
route-12            commit 4502b13                    commit 0694e65
eco1-05             commit 0694e65 (ECO stages)       commit 0694e65
eco2-04             commit 0694e65 (ECO stages)       commit 0694e65
==================  ================================  ==============================================

Commits 4502b13 and 0694e65 differ only in flow_eco.mk, which the base's stages do not read.

==================  ===============  ==========================================  ========================
configuration       database         release run                                 verdict
==================  ===============  ==========================================  ========================
signoff/ace.toml    route-12         ``-j 7``, cores 8 to 14                     SIGNOFF PASS, 31 passed
ace_eco1.toml       eco1-05          ``-j 14``, cores 0 to 14, alone                            SIGNOFF PASS, 31 passed
ace_eco2.toml       eco2-04          ``-j 7``, cores 8 to 14                     SIGNOFF PASS, 31 passed
==================  ===============  ==========================================  ========================

Base (route-12)::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS ace: 31 passed; not applicable: frozen, rebuilt, levels

ECO 2 (eco2-04)::

   PASS  lvs          13 of 13 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS ace_eco2: 31 passed; not applicable: rebuilt, levels, faults

ECO 1 (eco1-05)::

   PASS  rtl          6 of 6 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS ace_eco1: 31 passed; not applicable: rebuilt, levels, faults

ECO 1's first release run, on cores 0 to 6 beside ECO 2's, was ended by the kernel's out-of-memory killer (its main
process at 12 GB resident) after the mutants check, with every check that had ended passing; the run above is its
second, alone. make release now runs one release at a time.

Notes that the release runs print, and what they leave out:

- The kit's extra DRC rules were not run ("this is a release of over 10,000 cells"), and density was not checked.
- The kit's SRAM macros are black boxes in drc and lvs.
- The rtl check compares only with scan_en = 0 and leaves the 32 scan outputs uncompared; the shift mode is checked
  by the project's scan shift check in make signoff.
- IR drop is static, fed at the 490 points per net of signoff/ace.sources.toml.
- Eight mutants survived this bench, four of them in the control draw with no better test then (runs/mutants-01.rst
  has the bench that followed).

Second make signoff on the tagged commit
----------------------------------------

``make signoff`` was run again in a fresh checkout of the tagged commit (aaded9d), with the same build folder, so
that one make signoff of one commit stands behind the release. Every stage was reused by its content, the ECO
copies were written again (their files had changed) and every ECO stage behind them was reused.

- The base's whole sign-off run ended SIGNOFF PASS with 30 checks passed, and its recorded figures equal the
  committed runs/signoff.csv.
- ECO 1's whole sign-off run ended SIGNOFF PASS with 30 checks passed, and its recorded figures equal the
  committed runs/signoff.csv as well.
- ECO 2's sign-off run, beside ECO 1's, was ended by the kernel's out-of-memory killer (12.6 GB resident), so this
  make signoff gives ECO 2 no verdict. Its release verdict stands on the first make signoff. make signoff now runs
  the ECO sign-off runs one after the other; that order was not run before the landing point.
- The project's own checks gave the same results as the first run: the ECO readiness check fails on its two misses,
  every other check passes.

make signoff from an empty build folder
---------------------------------------

``make signoff`` on commit bea57f2, in a fresh clone with an empty build folder, took 408 minutes. The base was
rebuilt from synthesis to GDS and both ECOs were taken on it (90 added, 4 resized and 3 moved for ECO 1, 87
added, 5 resized and 3 moved for ECO 2). The three whole sign-off runs each ended SIGNOFF PASS with 30 checks, and
their recorded figures left runs/signoff.csv unchanged, so route-12, eco1-05 and eco2-04 repeat exactly from
committed files. The ECO sign-off runs, one after the other, did not run out of memory. The scan, four-state,
floorplan, IR feed point and views checks passed. The run's logs are not kept in the repository.

Two steps failed:

- The failing case of the views check ran beside ``make views`` under make signoff's ``-j 3``, with no
  prerequisite between them. It linked the views before the mode SDCs were written, so its check failed on
  "ace_func.sdc is missing" and "ace_shift.sdc is missing" in place of the planted clock-to-output fault, and its
  grep for that fault failed. With earlier views in the build folder the race does not show. The failing case
  now has the views as its prerequisite.
- The ECO readiness check, on its two misses.

The prerequisite was then run from an empty build folder on commit 62524a5. ``make flow-final-picture`` rebuilt
the base from synthesis in 211 minutes on cores 7 to 14, with 89,662 instances without fill and the fix stage's
second round at +0.009 ns at slow, as in route-12. ``make -j 3 views views-check-bad``, as make signoff runs it,
wrote and checked the views first and only then ran the failing case, which failed on the planted fault alone
(3.5 minutes in all)::

   VIEWS CHECK PASSED
   ...
   FAIL ace_fast_1p32V_m40C.lib: nominal 1.08 V and 125.0 C, not 1.32 V and -40.0 C
   FAIL clock-to-output pkt_ready (cell_fall from clk_core, 0.001 pF) of ace_fast_1p32V_m40C.lib 3.844 ns not below typ_1p20V_25C 2.422 ns
   FAIL clock-to-output: 1736 table entries of fast_1p32V_m40C not below typ_1p20V_25C
   VIEWS CHECK FAILED: 12
