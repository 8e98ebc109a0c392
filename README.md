# ACE, the stencil aperture comparison engine

ACE checks one 4,096-pixel swath of a backlit line scan of a solder-paste stencil against the stencil's Gerber data.
The host loads polygon edges and aperture records per band of rows over a 64-bit packet port. For every sensor row
the block draws the expected aperture map, labels the lit pixels into blobs, and sends a 128-bit result for every
blob that closes, with its area ratio against the aperture and its centroid offset. It is one flat block on IHP
SG13G2 with nine SRAM macros, clocked at 115 MHz (core) and 80 MHz (pixel input).

![Routed layout, run route-03](runs/route-03.png)

The block is **not signed off**. The full-size design of the freeze RTL (commit fb15c73) is placed and routed in
the frozen outline, with GDS, and its sign-off run (route-03, commit 8850a29) passes 22 checks, among them the
bench, coverage, mutants, gate-level simulation, equivalence, LVS, routing, power and IR drop. It fails on setup
and hold after routing, slew and capacitance, clock slew at one gated branch, one antenna net, and the register
match of the netlist against the RTL; the DRC deck had not ended when the run was recorded. Each miss stands in
signoff/pending with its figure and cause. The figures below name their runs.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, after routing | 8.695 ns | WNS -1.663 ns, 445 endpoints, TNS -90.5 ns (miss) | route-03 sign-off |
| hold, every corner, after routing | 0 ns | -0.077 ns at slow, -0.068 ns at fast, 79 endpoints (miss) | route-03 sign-off |
| core clock, placed, ideal clocks | 8.695 ns | WNS -0.050 ns | route-03, detailed placement |
| pixel clock, slow corner, after routing | 12.5 ns | WNS +5.88 ns | route-03 sign-off |
| clock tree, clk_core slow | | skew 0.74 ns, mean insertion 3.62 ns | route-03, global route |
| SRAM clock advance, slow | about 0.8 ns (0.76 minimum) | -0.72 ns mean | route-03, global route |
| throughput | 512 core cycles per row | 512 (bench_row_cycles) | route-03 sign-off, bench |
| lone result latency | 24 core cycles | 22 (bench_result_latency) | route-03 sign-off, bench |
| outline | rectangle 1.25:1, 48% with both ECOs, fixed at RTL freeze | core 2,632.32 x 2,101.68 um (1.2525:1), frozen | ACE plan, Floorplan |
| utilization | 48% with both ECOs | 44.3% placed, 47.7% routed | route-03 |
| routed cells | about 32,000 | 88,109 (1,491,355 um2) | route-03 |
| static IR drop | 3% per rail | 0.13% (1.6 mV) at 44.5 mW, fed at the TopMetal2 crossings | route-03, ``--only power,ir`` |
| DRC | no violation | router: 0; the kit's deck: 8 of 9 parts ended with no item, the latch-up part still running at landing | route-02, route-03 |
| LVS | clean | pass | route-03 sign-off |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | pass; 26 of 30 and 16 of 20 | route-03 sign-off |
| scan | every flop in a chain, 400 at most | 10,532 flops in 32 chains, shift passes | tests/scan on route-03 |

The block is about 2.75 times the planned cell count. Synthesis gives 70,542 cells without buffers; the label tables
of run_label (seven 256-bit vectors), the sorter and the run queue of run_cut take most of it. The outline was
derived from the routed area of route-02 and frozen (ACE plan, Floorplan).

The first whole sign-off run, route-02 on the trial RTL (commit 73e53d9), gave setup -2.054 ns and hold -0.452 ns;
route-03 keeps the freeze RTL's changes and halves the hold misses. Neither run has a repair on the extracted
layout yet: the reroute stage stops on the router's off-grid pin wires (DRT-1010), see runs/route-03.rst. The RTL
at the head differs from route-03's in three array declarations (packed, for the register match against the RTL),
which no full run has taken yet.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `ace` |
| tb/ | top-level testbench (tb/ace_tb.sv) and unit testbenches (tb/unit/) |
| model/ | reference model and the generator of tests/cases/ |
| tests/cases/ | test vectors written by the model, and test inputs of the flow checks |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | synthesis script and the OpenROAD stages |
| scripts/ | stage caching, the floorplan and scan check, the clock report and the IR feed points |
| signoff/ | sign-off configuration, the specification's limits and the open items |
| doc/ | plan, interface, design review table, integration notes |
| runs/ | run table and run records |

## Tools

The project needs the `signoff` command, which is the project's sign-off, and the tools of this machine: Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts in $FLOW_HOME, Verilator 5, Icarus Verilog, KLayout, Python 3 and the
IHP SG13G2 kit in $PDK_ROOT. Only `SIGNOFF PASS` from `signoff run signoff/ace.toml` counts as signed off.

## Use

- `make ci` is the test command. It checks that the committed cases are the model's, runs the four-state check,
  runs `signoff run signoff/ace.toml --only lock,design,bench,coverage,mutants`, and runs the flow through global and
  detailed placement with the floorplan and scan check (and its failing case) and `signoff run --early` on the placed
  database.
- `make signoff` runs every stage to GDS in build/flow_back/, the whole sign-off run, the check of the IR feed points
  against the final database, the hand-off views, the scan shift check (and its failing case) and the four-state checks. It takes hours
  and runs outside CI. The DRC deck alone ran for more than two hours on the full core.
- `make views` writes the hand-off views from the final database into build/flow_back/views/: abstract LEF, GDS,
  netlists, a Liberty model and a SPEF for each corner, and the mode SDCs (doc/integration.rst).
- `make bench` runs the testbench alone, `make cases` writes the cases again.
- `make xcheck` is the four-state Icarus check (no control output unknown after each reset), `make scan-check`
  shifts a pattern through every scan chain of the placed database, and `make scan-check-bad` shows that a cut chain
  fails it.
- `make flow-detail` builds the placed database in build/flow/, and `make flow-final-picture` the routed
  database, GDS and layout picture in build/flow_back/. Each stage reruns when the content of its inputs changes.

Where the project's own scripts stand beside `signoff`: tests/scan (scan shift through every chain),
tests/xcheck (no control output unknown after each reset), scripts/check_floorplan.tcl (outline, utilization,
keep-outs, pin sides, macro orientation, chains, layers) and `make power-sources-check` (the IR feed points of
signoff/ace.sources.toml against the final database).

build/ may be a link to a cache folder. Every result is rebuilt from committed files.
