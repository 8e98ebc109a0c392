route-02: first routed database, GDS and whole sign-off run
===========================================================

We ran the back end from the detailed placement of commit 73e53d9 (the placement of place-06, rebuilt with the same
figures: WNS -0.187 ns) with 8 threads: ``make flow-final-picture BACK_THREADS=8``, then
``signoff run signoff/ace.toml -j 8 --record``. The RTL is the trial netlist from before the changes of the second
design review (findings 14 to 18), so the sign-off run holds that RTL and its testbench. The flow is that of
commit b71005f with the global route's repair bounded (setup to 10% of the violating endpoints and 400 iterations,
hold with a 0.02 ns margin and 1% buffers). The stage times were 5 min for the tree, 37 min for global route with
its repair, 22 min for detailed route and 2 min for fill and GDS.

.. image:: route-02.png
   :width: 600

Clock tree
----------

Same tree as route-01 (clusters of 8, buffer distance 200 um, SRAM clock pins hung on the tree about 0.8 ns ahead
of the register mean). From scripts/clock_report.tcl after the tree's repair, with placement parasitics:

::

   clock     corner   sinks   min ns  mean ns   max ns  skew ns    sram pins  sram off ns  sram spread
   clk_core  slow     9365    3.465    3.787    4.145    0.680           15       -0.727        0.362
   clk_core  fast     9365    1.622    1.872    2.122    0.500           15       -0.299        0.312
   clk_pix   slow     1161    1.367    1.436    1.488    0.121            0            -            -
   clk_pix   fast     1161    0.583    0.659    0.703    0.120            0            -            -

The SRAM offset spread fell from 0.68 to 0.36 ns against route-01. Three pins of the equivalence and row-run macros
are still short of the 0.76 ns minimum (-0.50 to -0.63 ns). At global route the clk_core skew read 1.67 ns at slow,
because 12 registers of run_label (pb_tail, prev_read) arrive at 5.0 ns. We did not trace which repair put the extra
stage on their branch.

Timing through the stages
-------------------------

Flow figures, slow corner for setup and fast for hold, from the flow SDC with placement or global-route parasitics
and the kit's nominal extraction after routing.

=================================================  ==========  ==========  ==========  ===============
point                                              WNS (ns)    TNS (ns)    hold (ns)   cells, um2
=================================================  ==========  ==========  ==========  ===============
placed, ideal clocks                               -0.187      -7.8        -0.676      1,284,044
after the tree, before repair                      -1.796      -213.2      -0.530
after the tree's repair                            -0.606      -2.2        +0.034      1,471,275
global route, before repair                        -1.555      -816.4      -0.514
global route, after repair                         -0.442      -62.2       -0.041      1,477,767
detailed route, nominal extraction                 -1.424      -19.1       -0.358      1,477,881
=================================================  ==========  ==========  ==========  ===============

The tree's repair inserted 272 buffers, resized 184 cells and added 1,567 hold buffers. The bounded repair at global
route took 24 minutes (100 buffers, 246 resized, 163 hold buffers), against more than an hour unbounded in route-01.
Global route converged with no overflow (Metal2 47.2%, Metal3 46.1%, Metal4 16.2%, Metal5 14.1%, 7.07 m of wire).
Detailed route ended with no violation, and its one round of antenna diodes left none.

The routed cells fill 1,477,881 um2 with the macros at 1,147,235 um2, 51.8% of the 2,516.64 x 2,014.74 um core, 15.1%
more cell area than placed. This growth sets the frozen outline (ACE plan, Floorplan).

Sign-off
--------

``signoff run signoff/ace.toml`` on build/flow_back/final. Every check but drc had ended after 25 minutes. The drc
deck was still running after more than two hours when the work was landed, so the run has no verdict line.

=================  =======  =============================================================================
check              result   figure or cause
=================  =======  =============================================================================
lock, design       pass
bench              pass     16 of 16 items, on the RTL of 73e53d9
coverage           pass
mutants            pass     26 of 30, 16 of 20
gatesim            pass     24 of 24, synthesized and final netlists
size, structure    pass
crossings          pass
equiv              pass     final against synthesized netlist
rtl                fail     4,880 of 9,931 registers differ, 2 macro inputs; 640 RTL and 628 netlist
                            registers have no partner (see below)
placement, grid    pass
routing, antenna   pass
parasitics         pass
corners            pass
macros             pass
power, ir          pass     IR drop fed only at the 891 assumed TopMetal2 crossings
lvs                pass     13 of 13 items, SRAMs as black boxes
electrical         fail     116 pins over the slew limit at slow (worst 4.33 ns against 2.51 ns), 41 over
                            the capacitance limit (worst 431 fF on a buf_1, limit 300 fF)
slack              fail     setup -2.054 ns at slow (300 of 21,711 endpoints, TNS -77.6 ns); hold -0.452 ns at
                            slow, -0.268 ns at typical, -0.159 ns at fast (21 to 74 endpoints, scan inputs)
clocks             fail     clock slew at typical 444 ps against 150 ps at 61 registers of blob_match
sdc                pass
constrained        pass
exceptions         pass
drc                not      8 of the deck's 9 parts ended with no item (front, back, wells, extra0, 1, 2, 3
                   ended    and 5; extra0 after 2.6 hours). extra4 (latch-up tie distances LU.c and LU.c1)
                            was still running after 3 hours when the work was landed
=================  =======  =============================================================================

Report lines:

::

   fail setup/func/slow_1p08V_125C: -2.054 ns (at least 0), u_blob_match.u_div_cx.quotient[4]$_SDFF_PP0_/Q to
        u_res_tx.entry_1[84]$_DFF_P_/D; 300 of 21711 endpoints miss, by 77.62 ns in all
   fail hold/func/slow_1p08V_125C: -0.45225 ns (at least 0), u_blob_acc.queue[3][60]$_DFF_P_/Q to
        u_blob_match.u_div_ratio.quotient[13]$_DFF_P_/SCD; 21 of 21698 endpoints miss, by 3.622 ns in all
   fail slew/func/slow_1p08V_125C: 116 pins over; worst u_blob_match.ap1[6]$_DFF_P_/D 4.332 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 41 pins over; worst place32842/X 431 fF (at most 300)
   fail registers: 4880 of 9931 registers' next states differ from the RTL: u_blob_acc.held_rec[0], ...

**Slack and electrical.** The worst setup path is not logic depth. The divider's quotient register drives
301 fF (1.61 ns), an inv_1 130 fF (1.51 ns) and a buf_1 431 fF (1.94 ns) on the way to res_tx at the east edge. The
flow's last repair was at global route, so nets that detailed routing made longer kept drivers sized for the
estimate. The hold misses are scan inputs (SCD) at slow and typical too, which the flow's hold repair at the fast
corner with nominal wires does not see.

**A repair on the routed layout.** We ran the new reroute stage (flow/reroute.tcl) on this detailed route with
sign-off's own parasitics read back (slow at maximum and fast at minimum RC). Its figures matched sign-off's exactly
before the repair (-2.054, -77.6 and -0.452 ns). repair_design inserted 32 buffers and resized 21 cells, setup
repair by sizing and pin swaps resized 141 cells, and hold repair added 135 buffers. The incremental route of the
1,251 touched nets ended with no violation in 11 minutes, at -0.100 ns setup and -0.011 ns hold with the nominal
extraction, but with 10 antenna violations. Buffer removal and rebuffering were left out, because the first crashed
(signal 11 in rsz::Resizer::stitchTrees) and the second stopped on RSZ-0074. That database was not taken to GDS. The
stage now repairs antennas in rounds and runs in the flow between detailed route and fill.

**rtl.** The final netlist is proved equal to the synthesized one (equiv), and the bench passes on both (gatesim),
but sign-off's match of the netlist against the RTL pairs registers by name. Three register arrays (u_xsort.slot,
u_span_fill.queue and u_span_fill.partial_ap) are inferred as memories and widened differently by the flow's
synthesis (for example 4 words of 184 bits for slot) and by sign-off's reading of the RTL, so their bits carry other
names. About 30 more registers (u_span_fill.count, u_pix_fifo.wr_bin and others) take the name of another wire on
the same net. Every unpaired register then starts free, and the cones behind them differ in the random cycles.
Declared as packed arrays, the three arrays keep one flat name in both flows (seen on the sorter alone). That
change is not made yet.

**clocks.** The leaf nets of blob_match's gated feature clock drive eight registers each across a wide area, and
their sinks see 444 ps at the typical corner.

Own checks on this database: the scan shift simulation passes through all 32 chains and 10,526 flops once the flops'
models have 0.1 ns from clock to Q (without it, zero-delay clock buffers lost 113 flops). The four-state check
(tests/xcheck/run.sh on the final netlist) passes: no control output is unknown after each reset. The check of
the IR feed points against this database was not run, since the file was generated from the tree's database with the
same grid.

Open after this run
-------------------

- Setup, hold, slew and capacitance after routing: the reroute stage, now in the flow, for the next run.
- rtl: packed declarations of the three arrays and register names that follow the RTL's.
- Clock slew on blob_match's gated feature clock.
- Utilization after routing 51.8% in the old outline; the outline is now frozen from this run's growth.
