# ACE, the stencil aperture comparison engine

ACE checks one 4,096-pixel swath of a backlit line scan of a solder-paste stencil against the stencil's Gerber data.
The host loads polygon edges and aperture records per band of rows over a 64-bit packet port. For every sensor row
the block draws the expected aperture map, labels the lit pixels into blobs, and sends a 128-bit result for every
blob that closes, with its area ratio against the aperture and its centroid offset. It is one flat block on IHP
SG13G2 with nine SRAM macros, clocked at 115 MHz (core) and 80 MHz (pixel input).

![Standard cells by unit, run route-10](runs/route-10-units.png)

*Route-10's final database: standard cells coloured by unit, the macros outlined with their wrapper names, and the
power grid left out. Written by `make units` (scripts/units_picture.py).*

The block is **not signed off**. The last whole sign-off run (route-10, commit 28596d8, from `make signoff` in an
empty build folder) ends SIGNOFF OPEN with 27 checks passed, among them the bench, coverage, mutants, gate-level
simulation, equivalence, the register match against the RTL, crossings, routing, antennas, power, IR drop, LVS and
DRC on the kit's main rules. Hold, port skew, slew and capacitance now pass. It is open on setup at slow (-1.008 ns
on 79 endpoints, in run_label's early close into the clock gate of its close registers), on clock slew at 20
register clock pins and on fanout at two clock buffers. Each miss stands in signoff/pending with its figure and
cause, and runs/route-10.rst has the paths. The figures below name their runs.

Both ECOs exist as patches in eco/ (RTL, model, cases and bench), and their copies pass the bench in CI. The ECO
stage on the routed database is described under Use. Both ECOs were taken to GDS on route-10's final database with
their whole sign-off runs (runs/eco1-03.rst, runs/eco2-02.rst). Each passes 27 checks, among them equivalence with
its patched synthesis, the bench of its patched copy, frozen, DRC and LVS, and misses only where route-10 itself
misses (setup into the close_label gate, clock slew and fanout at two clock buffers).

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, after routing | 8.695 ns | WNS -1.008 ns, 79 endpoints, TNS -24.8 ns (miss); route-06: -0.557 ns, 515 endpoints | route-10 sign-off |
| hold, every corner, after routing | 0 ns | +0.009 ns (pass) | route-10 sign-off |
| core clock, placed, ideal clocks | 8.695 ns | WNS -0.004 ns | route-10, detailed placement |
| clock tree, clk_core slow | | skew 0.815 ns, mean insertion 3.71 ns after the tree; sign-off's clock skew 1.003 ns | route-10, tree stage; route-10 sign-off |
| port skew | 0.5 ns | 0.416 ns (pass) | route-10 sign-off |
| clock slew | 150 ps at typical | 338 ps at 20 register clock pins (miss) | route-10 sign-off |
| SRAM clock advance, slow | about 0.8 ns (0.76 minimum) | -0.69 ns mean | route-10, tree stage |
| throughput | 512 core cycles per row | 512 (bench_row_cycles) | route-10 sign-off, bench |
| lone result latency | 24 core cycles | 22 (bench_result_latency); the early_close case reaches 24 | route-10 sign-off, bench |
| outline | rectangle 1.25:1, 48% with both ECOs, fixed at RTL freeze | core 2,632.32 x 2,101.68 um (1.2525:1), frozen | ACE plan, Floorplan |
| utilization | 48% with both ECOs | 48.4% routed, sign-off's figure without the ECO allowance (miss); route-08 47.1% | route-10 sign-off; route-08 |
| routed cells | about 32,000 | 89,466 (1,528,600 um2) | route-10 sign-off |
| static IR drop | 3% per rail | 0.10% (1.2 mV) at 48.9 mW, fed at the TopMetal2 crossings | route-10 sign-off |
| DRC | no violation | 0 on the kit's main rules; extra rules not run | route-10 sign-off |
| LVS | clean | pass | route-10 sign-off |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | pass; 86.7% and 80% | route-10 sign-off |
| ECO readiness | compare slack 0.3 ns, sorter density 60%, utilization with both ECOs 48% | -0.266 ns, 68.0%, 48.52% (miss) | make eco-readiness on route-10 |
| scan | every flop in a chain, 400 at most | 10,556 flops in 32 chains (336 at most), shift passes | make scan-check on route-10 |

The block is about 2.8 times the planned cell count. Synthesis gives 66,678 logic cells (route-10); the label tables of
run_label (seven 256-bit vectors), the sorter and the run queue of run_cut take most of it. The outline was derived
from the routed area of route-02 and frozen (ACE plan, Floorplan). Route-06 ends 0.1 points over its 48%, from the
port, hold and clock leaf buffers of the repair on the extracted layout.

The DRC runs on the kit's main rules, as a release run does for a block of over 10,000 cells. The extra rules are
left out (``extra_rules = false`` in signoff/ace.common.toml): their latch-up part ran for over three hours without
an end on route-02 and route-03. Where the route-06 skew comes from, and what is next, is in runs/route-06.rst.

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
  readiness check, then each ECO to GDS with its own sign-off run (`make eco-signoff ECO=eco1`, then eco2), and
  last the views of both ECO databases. It takes hours and runs outside CI. Every stage of the base runs on 8
  threads (FLOW_THREADS and BACK_THREADS are fixed in flow.mk and flow_back.mk, since placement, routing and repair
  give other results at another count), and its sign-off on 14. Each ECO's stages and its sign-off run take 4
  threads (ECO_THREADS, kept in each stage's hash), ECO 1 on cores 0 to 3 and ECO 2 on cores 4 to 7 (ECO_CPUS), so
  that both rounds can run side by side.
- `make eco-readiness` measures a routed database against the ECO plan: setup slack of the sorter's compare paths
  at slow (at least 0.3 ns), the worst cell density in the sorter region (at most 60%) and utilization with both
  ECOs (at most 48%). `make eco-readiness-bad` shows it failing on a density limit of 5%.
- `make eco-src ECO=eco1` builds build/eco/eco1/src, a copy of the tracked files as they stand with the patches of
  eco/eco1/ applied in name order, and build/eco/eco1/design.json, which names the copy's files from the project's
  root for signoff/ace_eco1.toml. ECO 2 is the same with eco2. `make ci-eco` runs both copies' bench.
- `make eco ECO=eco1` (or eco2) takes one ECO from the patched copy to GDS on a copy of the base's final database
  (ECO_BASE), in build/eco/ECO/: synthesis of the patched RTL by flow/synth.tcl, the netlist difference against
  the routed base (scripts/eco_patch.py), the change placed and routed with every base cell locked, sign-off's
  extraction and a repair of the touched nets only, fill and GDS by the base's final stage, the scan shift check,
  and last the count of instances added, resized and moved and nets rerouted (scripts/eco_count.py), held to the
  specification's 250 instances and 1% moved. `make eco-patch-bad` shows the difference failing on a net it
  cannot map.
- `make views` writes the hand-off views from the final database into build/flow_back/views/: abstract LEF, GDS,
  netlists, a Liberty model and a SPEF for each corner, and the mode SDCs (doc/integration.rst). `make views
  VIEWS_SRC=eco1` (or eco2) writes those of an ECO database into build/eco/eco1/views/, and `make handoff` those of
  all three. Each run ends with scripts/check_views.py (every file present and non-empty, ports alike in netlist,
  abstract and models, clock to output in corner order), and `make views-check-bad` shows it failing on a fast
  model written with the slow corner loaded too.
- `make units UNITS_ODB=... UNITS_RUN=...` reads a placed or routed database and writes the macro table, the
  standard cells by unit and the picture above (UNITS_PNG), in build/units/ by default.
- `make bench` runs the testbench alone, `make cases` writes the cases again.
- `make eco-cases-check ECO=eco1` (or eco2) builds the ECO's copy and checks that its cases, which its
  model.patch carries, are what the copy's own model writes.
- `make xcheck` is the four-state Icarus check (no control output unknown after each reset), `make scan-check`
  shifts a pattern through every scan chain of the placed database, and `make scan-check-bad` shows that a cut chain
  fails it.
- `make flow-detail` builds the placed database in build/flow/, and `make flow-final-picture` the routed
  database, GDS and layout picture in build/flow_back/. Each stage reruns when the content of its inputs changes.
  The back end's stages are cts (clock gates moved beside their registers, the tree, its leaves and the balance of
  free against gated registers, the SRAM clock branches, then setup and hold repair), groute, droute, repair (rounds
  of extraction as sign-off extracts, repair and a route of the changed nets only) and final (fill and GDS).

Where the project's own scripts stand beside `signoff`: tests/scan (scan shift through every chain),
tests/xcheck (no control output unknown after each reset), scripts/check_floorplan.tcl (outline, utilization,
keep-outs, pin sides, macro orientation, chains, layers), `make power-sources-check` (the IR feed points of
signoff/ace.sources.toml against the final database), scripts/eco_readiness.tcl (the ECO plan's slack, density and
utilization on a routed database) and scripts/check_views.py (the hand-off views of a database).

build/ may be a link to a cache folder. Every result is rebuilt from committed files.
