# ACE, the stencil aperture comparison engine

ACE checks one 4,096-pixel swath of a backlit line scan of a solder-paste stencil against the stencil's Gerber data.
The host loads polygon edges and aperture records per band of rows over a 64-bit packet port. For every sensor row
the block draws the expected aperture map, labels the lit pixels into blobs, and sends a 128-bit result for every
blob that closes, with its area ratio against the aperture and its centroid offset. It is one flat block on IHP
SG13G2 with nine SRAM macros, clocked at 115 MHz (core) and 80 MHz (pixel input).

![Standard cells by unit, run area-06](runs/area-06-units.png)

*Area-06's final database, the base of release 1.1: standard cells coloured by unit, the clock tree in grey, the
macros outlined with their wrapper names, and the power grid left out. Written by `make units`
(scripts/units_picture.py).*

## Status

**Not signed off.** Run layout-05 is one make signoff of commit 4008623 from an empty build folder in a fresh
clone (runs/layout-05.rst). Its base ended SIGNOFF FAIL with 29 checks passed, on the rtl check alone: the final
netlist's ports, 92 outputs, clocks, resets and 2,588 macro inputs are proved equal to the RTL, but 888 of its 11,196
registers are not paired with the RTL's (run_label's seen_prev, seen_cur and fresh vectors and its close registers,
the dividers' quotient, remainder and shift registers, two result bits of res_tx), and 13 registers of the RTL have
no partner. Sign-off's rtl check alone on the synthesized netlist of the same commit proves all 11,209 of its
registers equal to the RTL, and the equiv check proves every register of the final netlist equal to the synthesized
one. Setup passes at every corner in both modes (+0.048 ns at slow in the func mode, +0.634 ns in the shift mode),
hold passes (+0.002 ns at fast), no pin is over a slew, capacitance or fanout limit, and port skew (0.397 ns), clock
slew (79.8 ps), power (38.62 mW), IR drop (0.101%), DRC, LVS, faults (3 of 3), mutants and gatesim pass. ECO 2
reached GDS with 110 instances added, 3 resized and 2 moved (ECO count, pass), no pin of a touched net over a limit
in the flow and +0.059 ns at slow; its sign-off run had passed lock, frozen, equiv, bench, crossings, placement, coverage and
antenna, with none failed, when the run was stopped before its end, so it has no verdict and its electrical check did not
report. ECO 1's round was in its fix stage after a repair to +0.048 ns, and its sign-off run, both ECOs' hand-off
views and the base's own checks on its final database (views, IR feed points, scan, xcheck, floorplan, ECO
readiness) did not run. The power-up check failed in that run: its Verilator build was ended by its 900 s time-out
while another check shared its cores; run again on its own it had no result when the run was stopped.

Function. sts_row counts a row once the labeler has applied its end and blob_acc has finished every command ahead of
it, so a lone result leaves 6 to 10 cycles after its row update in the bench and in every case of make lone-latency
(runs/row-update-01.rst). Rows lit over a dense stretch of openings keep up at the core's rate while the port cycles
of the runs behind the stretch fit in what the fill's wait leaves: the group FIFO holds two partly lit groups in a
word, run_cut takes four groups of an unlit stretch in a cycle and span_fill draws four groups with no crossing in a
cycle, and make stretch-rows passes all eight rows at 512 cycles a row (runs/stretch-01.rst). The pixel FIFO holds
the 8 beats that the clock crossing needs and the group FIFO 59 words of 17 bits and the head, which holds the same
backlog in a third of the area (runs/pixdepth-01.rst). The pitch cases at the core's rate run in a bench run of
their own (core_rate), so the workload run is again a sensor-rate run from which sign-off can take power. With
res_ready high the results of a row end leave 4 cycles apart where the closing row and the rows after it hold no
runs, which the latency run's result_pace case checks.

Timing. span_fill tests each pixel against the crossings before it with ANDs of constant offset compares, and takes
the tests for a winding count of 0 or 1 from prefix sums of the crossing steps, so neither runs through a serial
chain (make equiv proves it equal to the earlier serial form). The ratio divider's start cycle takes
one narrow step, and every radix-4 step is a module of its own that synthesis maps alone and flattens back
(runs/divider-02.rst, runs/divider-03.rst). The flow reads the port budgets again on new parasitics, its fix stage
mends hold at both corners, every pin over the slew limit and the slow drivers of the reset paths in the shift mode
(runs/timing-05.rst), and the tree stage hangs late gates higher, delays early ones and delays gates clocked ahead
of the paths that cross into them (runs/trial-06.rst).

Synthesis maps every register array of the RTL one register word per entry before its coarse passes, so each
register keeps the RTL's entry and bit index in its name and sign-off's rtl check pairs it with the RTL's. It also
keeps every register of the RTL as a flop of its own, where the opt passes would merge registers that share their
inputs: sign-off's rtl check pairs a merged flop while it is a plain flop but not once it is a scan flop
(runs/rtl-01.rst).

ECO rounds. A new gate on a base net adds its load to the base's driver, so ECO repair runs while a touched net has
a pin over a slew, capacitance or fanout limit, even where every path meets timing. Each new flop of an ECO joins the nearest leaf of its own clock tree with room
under the fanout limit and is placed beside that leaf's nearest load, and a slow buffer is resized by a direct edit
after the round's repair.

Release 1.1 (tag release-1.1) is the latest signed-off release. One `make signoff` from an empty build folder, in a
fresh clone of commit 4f66e7e, rebuilt the base from synthesis to GDS (run area-06) and took both ECOs on its final
database (eco1-06 and eco2-05) (runs/release-1.1.rst). Its three sign-off runs each ended SIGNOFF PASS
with 30 checks, every project script passed, and `signoff run --release` then passed on all three databases, 31
checks each. By the specification's own terms release 1.1 is not signed off in full, since it misses the throughput
for openings closer than 16 pixels in consecutive rows (runs/release-1.1.rst). Against release 1.0 it changed the
labeler (ACE design review, findings 19 to 31), the clock tree (102,348 um2 against 162,846), closure by sizing only,
and the order of make signoff.

Open, and listed in signoff/pending or below:

- signoff/pending holds layout-05's rtl miss on every level: 888 of the final netlist's 11,196 registers are not
  paired with the RTL's and 13 RTL registers have no partner, while the same check passes on the synthesized
  netlist and the equiv check proves the final netlist equal to the synthesized one register by register. The 13
  are registers that synthesis merged with others of the same inputs, and the 888 are those that they feed. Since
  commit 270b91f synthesis keeps them apart, and on the scan-stitched database of that synthesis, with the final
  stage's port net names, the rtl check passes (runs/rtl-01.rst); no final netlist of it has been checked, so the
  row stays until a make signoff shows the check passing.
- Neither ECO has a sign-off verdict from layout-05: ECO 2's sign-off run was stopped before its end, before its
  electrical check reported; ECO 1's round did not end, and its sign-off run and both ECOs' hand-off views did not
  run. The base's own checks on its final database did not run, and its power-up check failed on a build time-out
  (see Status).
- Against revisions before divider-02, make equiv fails in the divider's two centroid forms, on the internal wires
  start_shift and start_remainder only, which those revisions drive and the head ties to 0 (runs/divider-03.rst).
- The ECO patches as taken on area-06's base run at release-1.1 (commit 2345b24). The tree holds them rebased on
  the head, and every ECO script in the tree is one that the head's ECO rounds run.
- Six mutants of this head's draw survive without a better test. 4 and 108 are registers left out of reset, which
  every reset clears at its first edge before any output depends on them. 22 leaves bit 1 of the pixel FIFO's read
  pointer synchronizer out of the write side's reset. No legal input shows it, because the flop then loads the reset
  first stage at every clk_pix edge, and the interface's 50 ns pulse with both clocks running keeps the write side in
  reset over at least one such edge under either reset. Until that edge only full reads the flop, and full is low
  then, since the write pointer and the other synchronized bits are 0 (run mutants-03). 23 is an SRAM wrapper pin,
  which changes only data that no read uses. 97 holds blob_acc's hold of issues behind a waiting feature read at 0
  where it drives the read issue, which changes no result in any shape probed but is not proven harmless (run
  function-03). 103 is run_label's entry_resolved, which an invariant of the previous-row buffer keeps from
  mattering, though the prover did not settle it in time.
- At the core's rate a row lit over a dense stretch of openings keeps up only while the port cycles of the runs
  behind the stretch fit in what the fill's wait leaves of the row. 225 runs of 8 pixels at a 16-pixel pitch behind
  128 one-pixel openings (450 port cycles for their ADDs) exceed the core's limit in the model, no case of the bench
  holds such a row, and the requirements' rate for rows of at most 128 openings is missed there.
- The plan's sweeps of inactive records and of the 504 frame-start inputs were not run again after the pixel FIFO
  went to 8 beats and the group FIFO to 59 words; the bench's cases of both kinds pass. The crossing's 8-cycle worst
  case (both synchronizers resolving late) rests on the plan's derivation, since the simulator never resolves late.
  No gate-level simulation of the head has run outside sign-off.
- make equiv proves run_cut without its four-group take at no setting of its own (FOUR_TAKE=0), and group_fifo at
  its default depth only against a revision of the same depth.
- The 24-cycle bound after the row update is reasoned from the fixed path behind the row end, not proven. A victim
  write-back or a read already under way can add a cycle or two, and no input was built to find the worst case.
- The kit's extra DRC rules and its density rules were not run (see below), and the SRAM macros are black boxes in
  DRC and LVS.
- Inner clock nets that the 400 um trunk spacing leaves long were not changed; only register clock pins are judged.
- The fix stage mends one path for each endpoint in a round.

## Targets and measured results

The figures come from layout-05, one `make signoff` of commit 4008623 in a fresh clone with an empty build folder,
which rebuilt the base from synthesis to GDS and took both ECO rounds on its final database (runs/layout-05.rst).
The ECO 2 column holds the flow's figures and the ECO count, and its sign-off figures where its run ended; ECO 1 has
no column, since its sign-off run did not run. Sign-off's figures are at the corner named, with extracted parasitics
and 5% OCV. Release 1.1's figures, the latest that passed, are in runs/release-1.1.rst.

| target | specification | base (layout-05) | ECO 2 (layout-05) |
|---|---|---|---|
| core clock, slow corner, after routing | 8.695 ns | +0.048 ns in func, +0.634 ns in shift (pass) | +0.059 ns in the flow (touched paths +0.031 ns after repair) |
| hold, every corner, after routing | 0 ns | +0.002 ns at fast (pass) | +0.002 ns at fast in the flow |
| port skew, clk_core | 0.5 ns | 0.397 ns at slow (pass) | frozen tree |
| clock slew | 150 ps at typical | 79.8 ps (pass) | new flops placed beside their leaf loads |
| slew, capacitance, fanout | Liberty limits, fanout 8 | no pin over (pass) | no pin of a touched net over a limit in the flow (22 before its repair) |
| throughput | 512 core cycles per row, up to 128 openings | 512 in every bench run (bench_row_cycles); make stretch-rows 8 of 8 rows at 512; **miss** where the runs behind a dense stretch need more port cycles than the fill's wait leaves (model only, no bench case) | 16 of 16 bench runs pass |
| lone result latency | 24 core cycles | 10 after the row update (bench_result_latency); make lone-latency 14 of 14 cases pass | not judged |
| outline | rectangle 1.25:1, fixed at RTL freeze | core 2,632.32 x 2,101.68 um (1.2525:1) | unchanged (frozen) |
| utilization | 48% with both ECOs | 46.93% cells and macros at sign-off (pass); with both ECOs: ECO readiness did not run | not judged |
| placed cells | about 32,000 | 68,409 cells, buffers and ties aside (1,449,181 um2) | not judged |
| ECO size | at most 250 added or resized, 1% moved | | 110 instances added, 9 removed, 3 resized, 2 moved of 90,116 (ECO count, pass) |
| static IR drop | 3% per rail | 0.101% (1.21 mV) (pass) | not judged |
| power at the workload | no limit; sign-off's figure at typical | 38.62 mW, clock 15.56 mW | not judged |
| DRC, LVS | clean | 0 on the kit's main rules; LVS passes | not judged |
| equivalence | netlist against RTL | final against synthesized netlist proved (equiv); against the RTL **miss**: ports, outputs, clocks, resets and macro inputs proved, 888 of 11,196 registers not paired (rtl) | final against the ECO's synthesized netlist proved (equiv) |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.35% and 99.06%; 90% and 85% | coverage passes in its sign-off run |
| scan | every flop in a chain, 400 at most | the scan check did not run on the final database | 11,099 flops, shift passes |
| sign-off verdict | SIGNOFF PASS | **FAIL**, 29 passed; failed rtl | none: the run was stopped before its end |

The block is over twice the requirements' cell count. Sign-off's size check counts 68,409 cells, buffers and ties
aside, in layout-05's base. The label tables of run_label (seven 256-bit vectors), the sorter and the run queue of
run_cut take most of it. The outline was derived from the routed area of route-02 and frozen (ACE plan, Floorplan).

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
  bench checks on both ECO copies, the label release cases (`make label-release`), the lone results behind a
  row end's work (`make lone-latency`) and the rows behind a dense stretch (`make stretch-rows`), and runs the flow through global and detailed placement with the floorplan and
  scan check and `signoff run --early` on the placed database. The floorplan check holds the placed cells and macros
  with the ECO allowance to at most the specification's 48%, with no tolerance, since cell area only grows after
  placement, and its failing cases are a turned macro and a placement filled over 48%.
- `make signoff` runs every stage to GDS in build/flow_back/, the whole sign-off run with `--record` (which writes
  runs/signoff.csv), the hand-off views and their failing case, the check of the IR feed points against the final
  database, the scan shift check (and its failing case), the four-state checks, the floorplan check, the ECO
  readiness check (and its failing case), the proof behind survivor 100 (`make proof`), the power-up runs (`make
  power-up`), the label release cases (`make label-release`), `make lone-latency` and `make stretch-rows`, all beside the base's stages,
  then each ECO to GDS with its own sign-off run (`make eco-signoff ECO=eco1` and eco2), and last the views of
  both ECO databases. Every step runs even when one before it fails (make -k), and `make signoff` fails if any did.
  It takes hours and runs outside CI: 290 minutes from an empty build folder in area-06. The base's placement stages run on 8 threads on cores 7 to 14 and its back
  end on 12 threads on cores 3 to 14, while the proof and the power-up runs take cores 0 to 2 (FLOW_THREADS and
  BACK_THREADS are fixed in flow.mk and flow_back.mk, since placement, routing and repair give other results at
  another count). Three steps run at a time, and one sign-off run at a time, since two side by side took area-06's
  run to 44.1 GB of 47: once the base's final database is written, its sign-off run takes cores 11 to 14 while the
  ECO rounds run, ECO 1 on 4 threads on cores 0 to 3 and ECO 2 on 7 threads on cores 4 to 10 (ECO_THREADS and
  ECO_CPUS, kept in each stage's hash). Each round ends with its scan shift check and count, which the ECO sign-off
  runs do not repeat. ECO 2's sign-off run starts on cores 8 to 14 once its round and the base's run have ended, the
  base's own checks on cores 0 to 6 once ECO 1's round has ended, and ECO 1's sign-off run on cores 7 to 14 once
  ECO 2's has ended. Layout-01 ran this order with both ECO rounds stopping at the netlist difference, so the ECO
  sign-off runs' part of it has not yet been run.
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
- The bench's latency run ends with result_pace, in which the 24 results of one row end must leave at most 4
  cycles apart with res_ready high. A result FIFO that never reports itself empty fails it.
- `make eco-cases-check ECO=eco1` (or eco2) builds the ECO's copy and checks that its cases, which its
  model.patch carries, are what the copy's own model writes.
- `scripts/eco_model_patch.sh eco1` (or eco2) writes the ECO's model.patch again on the tree as it stands: the
  copy's cases are written by its own model, and every file outside rtl/ that the copy changes goes into the patch,
  with no offset and no fuzz. Run it after a change to the model, the bench, the cases or ACE interface.
- `make proof` runs the k-induction proofs on run_label's previous-row buffer and on group_fifo's order and count
  (tests/formal).
- `make equiv EQUIV_REF=...` proves group_fifo, run_cut, span_fill and the divider's two centroid forms cycle-equivalent to
  the same files at an earlier revision with Yosys (tests/equiv/run.sh), at their default parameters and the values
  that change their structure. The ratio's form runs another schedule since divider-02 and is not covered. The
  proof flattens div_radix4_step into the divider.
  `make equiv-bad` shows it failing in equiv_status with unproven cells at every setting of group_fifo, on a copy of
  HEAD's group_fifo whose pixel compare is made strict in build/equiv/bad and handed to tests/equiv/run.sh with
  `--gate`. Both sides have HEAD's ports, so a change of ports cannot stop the proof before it counts cells.
- `make divider-check` runs the divider's unit testbench and blob_match's at seeds 1 to 3, and a sweep of the
  ratio's form and both centroid forms against integer division, over every operand pair at 8/6 and 12/4 quotient
  and divisor bits and 300,000 random pairs at 16/16 and 20/16 bits (tests/divider/run.sh). `make divider-check-bad`
  shows it failing on compares that lose their carry in.
- The unit testbenches in tb/unit/ other than the divider's and blob_match's have no target, and are run by hand
  when their unit changes. pix_fifo_tb, for example, is built by Verilator from rtl/sync_2ff.sv, rst_sync.sv,
  pix_rx.sv, pix_fifo.sv, group_fifo.sv and run_cut.sv with the latch clock gate of the proofs
  (tests/formal/clk_gate_latch.sv). It runs clk_pix at the sensor's rate, or at the core's period with
-GPIX_HALF_PS=4347, where +pix_offset_ps=N sets the phase. Each bench prints PASS or FAIL with its name, which its exit
status does not show.
- `make power-up` runs the testbench on first3_rank and label_pool first in their runs, with every register and
  memory bit drawn at random at seeds 1 to 3 (tests/power_up/run.sh). `RESET_FILL=0` starts the same runs from
  zeros and `RESET_FILL=1` from ones. POWER_UP_CPUS sets its cores (0-2 by default).
- `make label-release` runs the testbench on the three cases in which closed blobs must hand back their labels
  one every 4 to 6 cycles with res_ready high (tests/label_release/run.sh), each as a test of its own, since they run
  too long for a bench run. make ci and make signoff run it.
- `make lone-latency` runs the testbench on the lone results behind a row end's joins (lone_join_end), behind its
  last group's runs (lone_group_end), behind runs in its last two groups (lone_pair_end) and behind merges before
  unlit last groups (lone_merge_end), with sweeps of the last three shapes over the bar's start, the runs in the last
  groups and 16 to 224 merges (lone_group_sweep, lone_pair_sweep, lone_merge_sweep), each at both rates and each as a
  test of its own (tests/lone_latency/run.sh), since the sign-off bench has no run to spare for them. A failure would
  be reported as open, and the target pass, only while signoff/pending lists a lone_latency row, and a pass with that
  row listed fails. make ci and make signoff run it.
- `make stretch-rows` runs the testbench on the rows lit over a dense stretch of openings and partly lit two groups
  in a row behind it, at the core's rate, each as a test of its own (tests/stretch_rows/run.sh), since the sign-off
  bench has no run to spare for them. A failure would be reported as open, and the target pass, only while
  signoff/pending lists a stretch_rows row, and a pass with that row listed fails. make ci and make signoff run it. The case targets share one build of the bench (tests/case_run.sh), which is
  made again only when the content of its sources changes.
- `make xcheck` is the four-state Icarus check (no control output unknown after each reset), `make scan-check`
  shifts a pattern through every scan chain of the placed database, and `make scan-check-bad` shows that a cut chain
  fails it.
- `make flow-detail` builds the placed database in build/flow/, and `make flow-final-picture` the routed
  database, GDS and layout picture in build/flow_back/. Each stage reruns when the content of its inputs changes.
  The back end's stages are cts (clock gates moved beside their registers, the tree, its leaves, late gates hung
  higher and early gates delayed against the register mean, the SRAM clock branches, then setup and hold repair), groute, droute, repair (rounds
  of extraction as sign-off extracts, repair and a route of the changed nets only), close (the last violations
  mended at their cause on the routed database: buffers beside weak drivers of long wires on near-critical paths,
  a buffer at the centre of any register leaf over the clock slew bound, clock nets over the fanout limit split,
  then repair and a route of the changed nets, keeping the best round), trim (one more such round in a fresh
  session, with buffering and a setup margin), fix (the last violations by ECO on the routed database, with no
  repair: on each path within 0.05 ns of failing, a buf_1 or buf_2 that drives a slow net becomes a buf_4 and any
  other weak driver of a long slow wire gets a buf_4 beside it, the buf_1 and buf_2 drivers on the reset ports'
  paths timed with test_mode at 1 (the shift mode's bypass, which no other stage times) become buf_4, every net with
  a pin over the slew limit is mended the same way, and each hold miss at slow or fast gets a delay cell in front of
  it; only the new and resized cells are legalized and only their nets routed again, and a round is kept only where
  it is better in setup, hold or slew and worse in none) and final (fill and GDS). Every stage after the tree reads
  the SDC again once new parasitics are in place, so that the port budgets count from the register mean on those
  wires, as sign-off's do.

Where the project's own scripts stand beside `signoff`: tests/scan (scan shift through every chain),
tests/xcheck (no control output unknown after each reset), scripts/check_floorplan.tcl (outline, utilization,
keep-outs, pin sides, macro orientation, chains, layers), `make power-sources-check` (the IR feed points of
signoff/ace.sources.toml against the final database), scripts/eco_readiness.tcl (the ECO plan's slack, density and
utilization on a routed database), scripts/check_views.py (the hand-off views of a database), tests/formal (the
proof on run_label's previous-row buffer) and tests/power_up (the bench from a random power-up state).

build/ may be a link to a cache folder. Every result is rebuilt from committed files.
