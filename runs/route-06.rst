route-05 and route-06: freeze RTL, full reroute, whole sign-off
================================================================

Route-05 ran the flow of commit accdc2f from synthesis: the freeze RTL of 54ceea1 and the inferred clock gates on
scan_en. Placement ran on 4 threads (cores 0 to 3), the tree, global and detailed route on 6 (cores 0 to 3, 12 and
13). Its reroute stage (7b197a1) completed the full route and then stopped, because the retried route's command was
passed to ``tee`` unsubstituted:

::

   [ERROR ODB-0269] Unable to open $report_dir/route_drc.rpt to write markers

Route-06 is the reroute and final stage of commit 8feeb9c on route-05's detailed route, on 8 threads (cores 4 to
11). Sign-off ran twice on its final database with ``-j 13``: first with the pending list of route-03, then with
the list of this run (``--record``, which wrote runs/signoff.csv). The flow figures below are the flow's own nominal
extraction, the sign-off figures sign-off's.

.. image:: route-06.png
   :width: 600

Stages
------

=================================================  ==========  ==========  ==========
point                                              WNS (ns)    TNS (ns)    hold (ns)
=================================================  ==========  ==========  ==========
placed, ideal clocks                               -0.093      -1.3        -0.667
after the tree, before repair                      -1.949      -76.1       -0.434
after the tree's repair                            -0.072      -0.1        +0.015
global route, before repair                        -3.082      -299.0      -0.210
global route, after repair                         -0.218      -15.5       +0.011
detailed route, extracted                          -1.425      -15.1       -0.165
full reroute after the first repair                -0.282      -11.4       -0.240
second repair and its route                        -0.216      -3.0        +0.006
sign-off, slow and fast                            -0.557      -86.3       -0.022
=================================================  ==========  ==========  ==========

The placed cells and macros fill 44.3% of the core. Global route converged with no overflow, and 13 rebuffer cells
in strings were removed after its setup repair. Detailed route ended with no violation and no antenna violation.

The reroute stage added, before its first repair, 190 port buffers (66 inputs, 124 outputs) and 77 clock leaf
buffers on 58 nets, then repaired (19 buffers and 19 cells resized for slew and capacitance, 22 cells sized for
setup, 617 hold buffers), destroyed the wires of 88,203 nets and routed the design again on its guides (no violation
after the fourth pass). The second repair on the new wires sized 25 cells and added 228 hold buffers, and 505 nets
were routed again in the same session with no retry. Antenna repair took two rounds (33 violations, 45 diodes, then
none). The router's patch shapes survived: 58,170 wires with a patch after the full route and 58,296 at the end.
Routed, the cells cover 1,515,319 um2, **48.1%** of the core with the macros.

The clock report at slow after the reroute:

::

   clock     corner   sinks   min ns  mean ns   max ns  skew ns    sram pins  sram off ns  sram spread
   clk_core  slow     9362    3.146    3.648    5.246    2.100           15       -0.747        0.484
   clk_pix   slow     1161    1.347    1.392    1.538    0.191            0            -            -

The skew of clk_core rose from 0.65 ns (route-04) to 2.10 ns. We take the rise to come from the leaf split, which
puts each new buffer at the centre of its sinks: a net with one far sink (1.335 ns of slew at that sink) keeps its
long wire and gains a buffer delay. This was not traced path by path.

Sign-off
--------

The first run ended with SIGNOFF FAIL: 24 passed, failed rtl, antenna and drc only on pending rows that no longer
failed, open slack, clocks and electrical. The rows were rewritten from its figures. The second run (29 minutes)
ended with SIGNOFF OPEN, 27 passed:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 21 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  crossings    6 of 6 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 152 s
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  mutants      2 of 2 items passed, 218 s
   PASS  gatesim      24 of 24 items passed, 249 s
   PASS  placement    3 of 3 items passed, 336 s
   PASS  antenna      1 of 1 items passed, 388 s
   PASS  grid         7 of 7 items passed, 478 s
   PASS  power        4 of 4 items passed, 555 s
   PASS  parasitics   3 of 3 items passed, 616 s
   OPEN  electrical   11 of 19 items passed, 617 s
           fail slew/func/slow_1p08V_125C: 26 pins over; worst _148514_/A2 3.628 ns (at most 2.507), _148512_/Y 3.619 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 16 pins over; worst place40721/X 358.2 fF (at most 300), _138812_/X 351.1 fF (at most 300)
   OPEN  slack        36 of 39 items passed, 655 s
           fail setup/func/slow_1p08V_125C: -0.55699 ns (at least 0), u_run_label.pb_head[0]$_DFF_PN0_/Q to u_run_label.stored[102]$_DFF_PN0_/D; 515 of 21711 en...
           fail hold/func/fast_1p32V_m40C: -0.022067 ns (at least 0), scan_in[28] to u_blob_acc.u_mem_feature_hi.rd_data[29]$_DFF_P_/SCD; 1 of 21692 endpoints m...
   PASS  corners      12 of 12 items passed, 669 s
   PASS  constrained  19 of 19 items passed, 878 s
   OPEN  clocks       10 of 16 items passed, 878 s
           fail port_skew/func/slow_1p08V_125C/clk_core: 1.6632 ns (at most 0.5), u_run_label.cur_count[5]$_DFF_PN0_/CLK at 5.238, mean 3.574; 6 of 284 port reg...
           fail slew/func/typ_1p20V_25C: 194.23 ps (at most 150), u_run_label.cur_half$_DFF_PN0_/CLK; 4 of 10523 pins over
   PASS  exceptions   3 of 3 items passed, 878 s
   PASS  sdc          23 of 23 items passed, 879 s
   PASS  rtl          6 of 6 items passed, 907 s
   PASS  macros       19 of 19 items passed, 983 s
   PASS  routing      6 of 6 items passed, 1047 s
   PASS  ir           2 of 2 items passed, 1192 s
   PASS  lvs          13 of 13 items passed, 1395 s
   PASS  drc          3 of 3 items passed, 1725 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 24 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ace (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, record

==================  =======  =============================================================================
check               result   figure or cause
==================  =======  =============================================================================
drc                 pass     the kit's main rules, 1,725 s; the extra rules are left out (signoff/ace.toml)
lvs, routing        pass     the minimum-area patches are kept
rtl                 pass     every register paired and equal, scan_en held at 0
antenna             pass
crossings, equiv    pass
ir, power           pass     45.0 mW at the workload
slack               open     setup -0.557 ns at slow, 515 endpoints (run_label pb_head to stored); hold
                             -0.022 ns at fast, 1 endpoint (scan_in[28] to a feature SRAM read register)
clocks              open     port skew 1.663 ns at slow (cur_count of run_label behind a split leaf), clock
                             slew 194 ps at typical at 4 registers
electrical          open     26 slew and 16 capacitance pins at slow, one SRAM output at 78.8 fF against 64
==================  =======  =============================================================================

Own checks on this database (make power-sources-check scan-check scan-check-bad xcheck xcheck-synth, then make
views): the IR feed points equal signoff/ace.sources.toml, the scan shift passes through all 32 chains and the cut
chain fails, the four-state check passes on the RTL, on the synthesized netlist and on the final netlist
(``tests/xcheck/run.sh build/flow_back/final/ace.v``), and the hand-off views were written.

Open after this run
-------------------

- Clock leaves: a far single sink needs its buffer near the driver, not beside the sink, and the leaf split should
  run before the tree is balanced. That is a change to the tree stage, and a new run from there.
- Setup at slow: the run_label paths into stored and the sorter paths. The repair on the extracted layout sizes cells
  only.
- Hold: one scan input path at fast.
- Electrical: slew and capacitance left after the second repair, and the feature SRAM's output load.
