# ACE, the stencil aperture comparison engine

ACE checks one 4,096-pixel swath of a backlit line scan of a solder-paste stencil against the stencil's Gerber data.
The host loads polygon edges and aperture records per band of rows over a 64-bit packet port. For every sensor row
the block draws the expected aperture map, labels the lit pixels into blobs, and sends a 128-bit result for every
blob that closes, with its area ratio against the aperture and its centroid offset. It is one flat block on IHP
SG13G2 with nine SRAM macros, clocked at 115 MHz (core) and 80 MHz (pixel input).

![Standard cells by unit, run route-12](runs/route-12-units.png)

*Route-12's final database: standard cells coloured by unit, the macros outlined with their wrapper names, and the
power grid left out. Written by `make units` (scripts/units_picture.py).*

Release 1.0 (tag release-1.0) is **not signed off**. The specification signs the design off when one `make signoff`
gives SIGNOFF PASS at every level and the project's own scripts pass. In the make signoff behind release 1.0 the
three whole sign-off runs (the base, route-12, and both ECOs, eco1-05 and eco2-04) each ended SIGNOFF PASS with 30
checks, and `signoff run --release` then passed 31 on each database, the record among them. Every project script
passed except the ECO readiness check, which misses the specification's utilization with both ECOs (48.59% against
48%) and the plan's sorter density (68.0% against 60%). make signoff therefore exits with that failed step. Both
misses stand in signoff/pending (project row eco_readiness). The block stays not signed off until utilization with
both ECOs meets 48%, or until three well-founded attempts have missed it and the miss is listed with its best
figure and cause. No attempt at it has been made yet.

Route-12 is route-11 with one more stage on the routed database, fix, which mended the last setup miss by ECO
(runs/route-12.rst). Both ECOs were taken to GDS on route-12's final database by the ECO stages, each within the
specification's size limits, with the base's ports, pins, pin order, outline and clock tree frozen. ECO 1 still
waits for the customer's approval; ECO 2 does not depend on it. The kit's extra DRC rules and its density rules
were not run (see below).

The RTL at the head differs from release 1.0 in run_cut, run_label, blob_acc, blob_match and span_fill. Bench cases
written after release 1.0 showed the labeler missing the interface's latency and throughput promises at its limits,
when labels run out and under a wide run below many runs (ACE design review, findings 19 to 30). run_cut now sends
open records for a run that goes on past a group, so that run_label joins the runs of the row above while the run
grows, and a dropped run marks every blob in its row and the rows next to it at the row swap, with no second pass
over the row above (ACE plan, Throughput and Label overflow; ACE interface, Pixel path and Errors). Every one of
those cases passes in the sign-off bench of the base and both ECO copies (run labeler-01), and `make ci` passed on
that RTL. The change adds 21,706 um2 of placed cells (1.7%), about 0.46 points of utilization. No make signoff has
been run on it, so the figures in the table below are release 1.0's. The
requirements' throughput of 128 openings a row is missed for openings closer than 16 pixels in consecutive rows (ACE
design review, finding 25). The ACE plan, Throughput compares ways to hold closer pitches, and none is built.

A run of the bench from a random power-up state found that the first group of the first row could take its aperture
numbers from span_fill flops that no reset cleared (ACE design review, finding 31). span_fill's partial map is now
reset with the path reset, and `make power-up` passes at seeds 1 to 3 (run reset-01). The function checks of
sign-off pass on this RTL for the base and both ECO copies, and no synthesis or flow has been run on it. Six mutants
survive the bench of labeler-01 and of reset-01, the same six, four of the whole draw and two of the control draw.
For five of them no port sequence within the interface shows a change, and for survivor 100 `make proof` proves that
the state in which it would act never arises (ACE plan, Verification).

The area recovery for release 1.1 took the clock tree first. It held 162,846 um2 in route-12, 10.6% of the
standard-cell area, because the tree builder gives every buffer the root's size, sg13g2_buf_16
(runs/area-route-12.rst). flow/cts.tcl now spaces the trunk buffers 400 um apart, splits clock nets over the fanout
limit, sizes each leaf from its registers' slew and its net's span (buf_4 within 200 um, buf_8 within 300 um),
splits register leaves that span more than 300 um into groups with buffers of their own, and repairs hold to zero
after the tree, with a routed hold margin of 0.01 ns (ACE plan, Clock tree). The closure, trim and fix stages
repair setup by sizing and by buffering the weak drivers of long wires, and trim keeps its round only where it
helps. Run area-05 closed the base on the RTL at the head at +0.052 ns at slow and +0.010 ns of hold at fast on
the flow's extraction, with a clk_core tree of 90,435 um2 and 47.78% utilization with the macros and the ECO
allowance, against 48.95% with route-12's tree on the same placement (runs/area-05.rst). Area-02 to area-04 on the
way failed on slow leaves of gated registers spread over 300 um and more, and on a closure round that strung 42
buf_1 in series. A make signoff in area-05's build folder, with every base stage reused, then gave SIGNOFF PASS for the base
(+0.052 ns, hold +0.010 ns, port skew 0.367 ns, clock slew 84.6 ps, 44.35 mW against route-12's 48.87) and for
both ECOs taken on it (83 and 79 instances added, none resized or moved), 47.66% with both ECOs and 47.78% with the
ECO allowance, and the ECO readiness check passed (0.430 ns, 57.6%). It failed on one step, the four-state check of
the synthesized netlist, because the base's own checks ran synthesis again on other cores (fixed, and the check
passed after). Area-05 reused area-04's placement stages, so release 1.1 still waits for one make signoff of the
base and both ECOs from an empty build folder on this flow, which should take about 260 minutes. Area-04 was such
a run on the flow before; it was stopped in closure after 98 minutes. runs/signoff.csv holds area-05's figures.

The open items stand in signoff/pending, one project row each, with the figure and cause:

- eco_readiness, utilization with both ECOs (48.59% against 48%) and the sorter density (68.0% against 60%) on
  route-12. The check now judges the density only in the bins that hold the comparators which ECO 1 changes, where
  route-12 reads 60.0% (pass) and area-02's repair database 60.5%; the 68% bins at the edge of the sorter's box
  hold no sorter cell. Area-05 passes all three (47.78% with the allowance); the row goes with the make signoff
  from an empty build folder
- openings_pitch, the throughput for 128 openings closer than 16 pixels in consecutive rows (pads_close at an
  8-pixel pitch loses 161 beats over six rows with sts_err 0x03 in labeler-01), because every ADD to a feature
  record that is not held takes two feature-port cycles against the 1.4375 core cycles in which a group arrives

## Targets and measured results

The figures come from one `make signoff` in a fresh checkout whose build folder held the stages of earlier runs,
each reused only where its inputs' content was unchanged (runs/release-1.0.rst). It was started on commit 4502b13.
While the base's sign-off ran, commit 0694e65 (the ECO fix stage, in flow_eco.mk only) was taken into that
checkout, so the ECO steps, which make starts later as sub-makes, ran with it.

- Base (route-12): stages and whole sign-off run from commit 4502b13, whose base flow is the same as 0694e65's.
- ECO 1 (eco1-05) and ECO 2 (eco2-04): ECO stages and whole sign-off runs from commit 0694e65.
- Release verdicts: `signoff run --release` on the same three databases, in the same checkout at commit 0694e65,
  against the figures that the make signoff had recorded.
- A second make signoff on the tagged commit aaded9d reused every stage and gave the base and ECO 1 SIGNOFF PASS
  with recorded figures equal to runs/signoff.csv. ECO 2's run there was ended by the out-of-memory killer, so ECO
  2's figures rest on the first make signoff alone.
- A make signoff on commit bea57f2 from an empty build folder (408 minutes) rebuilt the base from synthesis and
  both ECOs on it. Its three sign-off runs each ended SIGNOFF PASS with 30 checks and recorded figures equal to
  runs/signoff.csv, so route-12, eco1-05 and eco2-04 repeat exactly. Two steps failed in it: the ECO readiness
  check on its two misses, and the failing case of the views check, which raced the views that it links (a
  prerequisite now orders them).

Each ECO column is its own database, made from route-12's final database by the ECO stages.

| target | specification | base (route-12) | ECO 1 (eco1-05) | ECO 2 (eco2-04) |
|---|---|---|---|---|
| core clock, slow corner, after routing | 8.695 ns | WNS +0.009 ns (pass) | WNS +0.036 ns (pass) | WNS +0.036 ns (pass) |
| hold, every corner, after routing | 0 ns | +0.027 ns at fast (pass) | +0.027 ns (pass) | +0.027 ns (pass) |
| port skew, clk_core | 0.5 ns | 0.403 ns at slow (pass) | 0.402 ns (pass) | 0.404 ns (pass) |
| clock slew | 150 ps at typical | 87.6 ps (pass) | 87.6 ps (pass) | 87.6 ps (pass) |
| slew, capacitance, fanout | Liberty limits, fanout 8 | no pin over (pass) | no pin over (pass) | no pin over (pass) |
| SRAM clock advance, slow | about 0.8 ns (0.76 minimum) | -0.762 ns mean (flow's clock report) | frozen tree | frozen tree |
| throughput | 512 core cycles per row, up to 128 openings | miss: 512 (bench_row_cycles) and the cases at the labeler's limits keep up on the RTL at the head (labeler-01, not routed), but openings closer than 16 pixels do not, since each ADD to a record that is not held takes 2 feature-port cycles against 1.4375 a group (pads_close, 8-pixel pitch, loses 161 beats; signoff/pending, openings_pitch) | miss; the same on the ECO copy (labeler-01) | miss; the same on the ECO copy (labeler-01) |
| lone result latency | 24 core cycles | 22 (bench_result_latency); at most 24 in every case of the bench on the RTL at the head, 24 after a row that drops runs and 23 under a wide run (labeler-01) | 22; the same on the ECO copy (labeler-01) | 22; the same on the ECO copy (labeler-01) |
| outline | rectangle 1.25:1, fixed at RTL freeze | core 2,632.32 x 2,101.68 um (1.2525:1) | unchanged (frozen) | unchanged (frozen) |
| utilization | 48% with both ECOs | 48.43% (sign-off); 48.59% with the ECO allowance (miss) | 48.44% (sign-off) | 48.47% (sign-off) |
| placed cells | about 32,000 | 89,653 (1,532,234 um2) | 89,693 (1,532,823 um2) | 89,731 (1,534,199 um2) |
| ECO size | at most 250 added or resized, 1% moved | | 94 added or resized, 3 moved (goals, pass) | 92 added or resized, 3 moved (goals, pass) |
| static IR drop | 3% per rail | 0.10% (1.2 mV) at 48.9 mW | 0.10% (1.2 mV) at 48.9 mW | 0.10% (1.2 mV) at 48.9 mW |
| DRC, LVS | clean | 0 on the kit's main rules; LVS passes | 0; LVS passes | 0; LVS passes |
| equivalence | netlist against RTL | passes | passes, against the patched synthesis | passes, against the patched synthesis |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.3% and 98.9%; 86.7% and 90% (reset-01, RTL at the head) | 99.3% and 98.9%; 86.7% and 90% (reset-01) | 99.3% and 98.9%; 86.7% and 90% (reset-01) |
| ECO readiness | compare slack 0.3 ns, sorter density 60%, utilization with both ECOs 48% | 0.379 ns (pass), 68.0% and 48.59% (miss) | | |
| scan | every flop in a chain, 400 at most | 10,556 flops in 32 chains, shift passes | shift passes, 32 chains | 10,577 flops, shift passes, new flops in existing chains |
| sign-off verdict | SIGNOFF PASS | PASS, 30 passed; release PASS, 31 passed | PASS, 30 passed; release PASS, 31 passed | PASS, 30 passed; release PASS, 31 passed |

The block is about 2.8 times the planned cell count. Synthesis gives 66,678 logic cells; the label tables of
run_label (seven 256-bit vectors), the sorter and the run queue of run_cut take most of it. The outline was derived
from the routed area of route-02 and frozen (ACE plan, Floorplan).

The DRC runs on the kit's main rules, as a release run does for a block of over 10,000 cells. The extra rules are
left out (``extra_rules = false`` in signoff/ace.common.toml): their latch-up part ran for over three hours without
an end on route-02 and route-03. The kit's density rules were not run either (sign-off notes it on every run): the
block has filler cells and no metal fill, which is left to the chip.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `ace` |
| tb/ | top-level testbench (tb/ace_tb.sv) and unit testbenches (tb/unit/) |
| model/ | reference model and the generator of tests/cases/ |
| tests/cases/ | test vectors written by the model, and test inputs of the flow checks |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | synthesis script and the OpenROAD stages |
| scripts/ | stage caching, the floorplan and scan check, the clock report, the IR feed points, the cells by unit, the ECO readiness check, the ECO copies, the ECO netlist difference and count, and the views check |
| eco/ | the RTL, model and test changes of each ECO, as patches on the base |
| signoff/ | sign-off configurations of the base and both ECOs, the specification's limits and the open items |
| doc/ | plan, interface, design review table, integration notes |
| runs/ | run table and run records |

## Tools

The project needs the `signoff` command, which is the project's sign-off, and the tools of this machine: Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts in $FLOW_HOME, Verilator 5, Icarus Verilog, KLayout, Python 3 and the
IHP SG13G2 kit in $PDK_ROOT. Only `SIGNOFF PASS` from `signoff run signoff/ace.toml` counts as signed off.

## Use

- `make ci` is the test command. It checks that the committed cases are the model's, runs the four-state check,
  runs `signoff run signoff/ace.toml --only lock,design,bench,coverage,mutants` and then the same lock, design and
  bench checks on both ECO copies, and runs the flow through global and detailed placement with the floorplan and
  scan check (and its failing case) and `signoff run --early` on the placed database.
- `make signoff` runs every stage to GDS in build/flow_back/, the whole sign-off run with `--record` (which writes
  runs/signoff.csv), the hand-off views and their failing case, the check of the IR feed points against the final
  database, the scan shift check (and its failing case), the four-state checks, the floorplan check, the ECO
  readiness check (and its failing case), the proof behind survivor 100 (`make proof`) and the power-up runs (`make
  power-up`), both beside the base's stages,
  then each ECO to GDS with its own sign-off run (`make eco-signoff ECO=eco1` and eco2), and last the views of
  both ECO databases. Every step runs even when one before it fails (make -k), and `make signoff` fails if any did.
  It takes hours and runs outside CI. The base's placement stages run on 8 threads on cores 7 to 14 and its back
  end on 12 threads on cores 3 to 14, while the proof and the power-up runs take cores 0 to 2 (FLOW_THREADS and
  BACK_THREADS are fixed in flow.mk and flow_back.mk, since placement, routing and repair give other results at
  another count). Three steps run at a time, and at most two sign-off runs (up to 18.5 GB each): once the base's
  final database is written, its sign-off run takes cores 8 to 14 while the ECO rounds take 4 threads each
  (ECO_THREADS, kept in each stage's hash), ECO 1 on cores 0 to 3 and ECO 2 on cores 4 to 7 (ECO_CPUS). Each round
  ends with its scan shift check and count, which the ECO sign-off runs do not repeat. ECO 1's sign-off run starts
  on cores 0 to 7 once both rounds have ended, ECO 2's on cores 8 to 14 once the base's has ended, and the base's
  own checks on cores 0 to 6 once ECO 1's has ended, beside ECO 2's. A sign-off run is bound by its chain of checks
  rather than its cores, so two side by side save about an hour against one after the other.
- `make release`, after `make signoff`, runs `signoff run --release` on the three databases that it built, with
  their figures compared against those that its runs recorded, one run at a time on every core (two side by side
  were ended by the out-of-memory killer), in build/release/.
- `make eco-readiness` measures a routed database against the ECO plan: setup slack of the sorter's compare paths
  at slow (at least 0.3 ns), the worst cell density in the 50 um bins that hold the sorter's comparator cells (at
  most 60%) and utilization with both ECOs (at most 48%). `make eco-readiness-bad` shows it failing on a density limit of 5%.
- `make eco-src ECO=eco1` builds build/eco/eco1/src, a copy of the tracked files as they stand with the patches of
  eco/eco1/ applied in name order, and build/eco/eco1/design.json, which names the copy's files from the project's
  root for signoff/ace_eco1.toml. ECO 2 is the same with eco2. `make ci-eco` runs both copies' bench.
- `make eco ECO=eco1` (or eco2) takes one ECO from the patched copy to GDS on a copy of the base's final database
  (ECO_BASE), in build/eco/ECO/: synthesis of the patched RTL by flow/synth.tcl, the netlist difference against
  the routed base (scripts/eco_patch.py), the change placed and routed with every base cell locked, sign-off's
  extraction and a repair of the touched nets only, the base's fix stage, fill and GDS by the base's final stage, the scan shift check,
  and last the count of instances added, resized and moved and nets rerouted (scripts/eco_count.py), held to the
  specification's 250 instances and 1% moved. `make eco-patch-bad` shows the difference failing on a net it
  cannot map.
- `make views` writes the hand-off views from the final database into build/flow_back/views/: abstract LEF, GDS,
  netlists, a Liberty model and a SPEF for each corner, and the mode SDCs (doc/integration.rst). `make views
  VIEWS_SRC=eco1` (or eco2) writes those of an ECO database into build/eco/eco1/views/, and `make handoff` those of
  all three. Each run ends with scripts/check_views.py (every file present and non-empty, ports alike in netlist,
  abstract and models, clock to output in corner order), and `make views-check-bad` writes and checks the
  good views first and then shows the check failing on a fast model written with the slow corner loaded too.
- `make area AREA_ODB=... AREA_RUN=...` counts the standard cells of a database by class (scan flops, clock tree,
  clock gates, hold delay cells, signal buffers, inverters, ties, logic), the utilization as the ECO readiness check
  counts it, and each clock tree's buffers by size and fanout, its insertion delay and its power at slow, in
  build/area/AREA_RUN/ (scripts/area_classes.tcl). `make area-bad` shows it failing on a cell that it cannot class
  and on a missing database.
- `make units UNITS_ODB=... UNITS_RUN=...` reads a placed or routed database and writes the macro table, the
  standard cells by unit and the picture above (UNITS_PNG), in build/units/ by default.
- `make bench` runs the testbench alone, `make cases` writes the cases again.
- `make eco-cases-check ECO=eco1` (or eco2) builds the ECO's copy and checks that its cases, which its
  model.patch carries, are what the copy's own model writes.
- `make proof` runs the k-induction proof on run_label's previous-row buffer (tests/formal).
- `make power-up` runs the testbench on first3_rank and label_pool first in their runs, with every register and
  memory bit drawn at random at seeds 1 to 3 (tests/power_up/run.sh). `RESET_FILL=0` starts the same runs from
  zeros and `RESET_FILL=1` from ones. POWER_UP_CPUS sets its cores (4-6).
- `make xcheck` is the four-state Icarus check (no control output unknown after each reset), `make scan-check`
  shifts a pattern through every scan chain of the placed database, and `make scan-check-bad` shows that a cut chain
  fails it.
- `make flow-detail` builds the placed database in build/flow/, and `make flow-final-picture` the routed
  database, GDS and layout picture in build/flow_back/. Each stage reruns when the content of its inputs changes.
  The back end's stages are cts (clock gates moved beside their registers, the tree, its leaves and the balance of
  free against gated registers, the SRAM clock branches, then setup and hold repair), groute, droute, repair (rounds
  of extraction as sign-off extracts, repair and a route of the changed nets only), close (the last violations
  mended at their cause on the routed database: buffers beside weak drivers of long wires on near-critical paths,
  a buffer at the centre of any register leaf over the clock slew bound, clock nets over the fanout limit split,
  then repair and a route of the changed nets, keeping the best round), trim (one more such round in a fresh
  session, with buffering and a setup margin), fix (the last violations by ECO on the routed database, with no
  repair: on each path within 0.05 ns of failing, a buf_1 or buf_2 that drives a slow net becomes a buf_4 and any
  other weak driver of a long slow wire gets a buf_4 beside it; only the new and resized cells are legalized and
  only their nets routed again, and a round is kept only where the extracted slack is better) and final (fill and
  GDS).

Where the project's own scripts stand beside `signoff`: tests/scan (scan shift through every chain),
tests/xcheck (no control output unknown after each reset), scripts/check_floorplan.tcl (outline, utilization,
keep-outs, pin sides, macro orientation, chains, layers), `make power-sources-check` (the IR feed points of
signoff/ace.sources.toml against the final database), scripts/eco_readiness.tcl (the ECO plan's slack, density and
utilization on a routed database), scripts/check_views.py (the hand-off views of a database), tests/formal (the
proof on run_label's previous-row buffer) and tests/power_up (the bench from a random power-up state).

build/ may be a link to a cache folder. Every result is rebuilt from committed files.
