route-12: the last setup miss by ECO on the routed database
===========================================================

Route-12 takes route-11's trim database (the same RTL, synthesis, placement, tree, routes and closure stages,
reused by the stages' content hashes) through one new stage on the routed database, fix, then final and the whole
sign-off run from ``make signoff`` in a fresh checkout of commit 4502b13, whose build folder held the earlier
stages.
Every stage ran on 8 threads, cores 7 to 14; the sign-off run on cores 8 to 14 (-j 7), beside both ECO rounds.

Cause read from route-11
------------------------

Route-11 missed setup at slow by 0.038 ns at one endpoint, the enable of run_label's close gate (_244267_, an
sg13g2_slgcp_1 whose clock pin arrives 1.15 ns ahead of the launching registers). On its worst path an a221oi_1
(_158741_) drove 52 fF of wire over 284 um into one nand4_1 input: 1.07 ns of slew, 0.91 ns in the a221oi_1 and
0.50 ns in the nand4_1 behind it. The cell has no stronger twin in the library. The closure and trim rounds had put
such nets right with buffers and repair, but the resizer's estimate of the nets that it changed read 0.1 to 0.25 ns
better than their extracted wires in every round, so each repair left a new miss of that size.

Fix stage
---------

flow/fix.tcl runs no repair. In each round it reads the sign-off extraction (one session a corner, as in the repair
stage), and on each path within 0.05 ns of failing at slow it mends every net whose loads see over 0.3 ns of slew:
a buf_1 or buf_2 driver becomes a buf_4, and any other driver over a wire longer than 40 um gets a buf_4 beside it,
which then drives the wire. Only the new and resized cells are legalized (every other cell locked), only their nets
are routed again, and the round's database is extracted and timed as sign-off does. A round is kept only where its
extracted setup slack at slow is better and hold at fast is met.

=====================  ==========  ==========  ==========  ==============================  ===============
after                  setup (ns)  TNS (ns)    hold (ns)   nets mended                     nets rerouted
                       slow        slow        fast
=====================  ==========  ==========  ==========  ==============================  ===============
route-11 trim          -0.038      -0.038      +0.027
round 1                +0.004      0           +0.027      4 buffered                      8
round 2 (kept)         +0.009      0           +0.027      1 buffered, 1 buf_1 to buf_4    4
=====================  ==========  ==========  ==========  ==============================  ===============

Round 1 buffered _158741_'s a221oi_1 (284 um), two o21ai_1 (83 and 145 um) and a nand4_1 (86 um). Round 2 resized
place44592 (a buf_1 driving 7 loads over 126 um at 0.33 ns) and buffered an a221oi_1 over 61 um. Each detailed
route ended with no violation and no antenna violation. An earlier version of the stage, which put an odb edit
ahead of the resizer's insert_buffer in the same round, stopped on EST-0104 (inconsistent parasitics state) in round
2; the committed stage inserts the buffers first and resizes last.

The stage finds one path per endpoint. Every remaining near-critical path ends at the same close gate, so each round
mends only the worst of them: the next one (seen_cur[225] through an a22oi_1 driving 69 fF at 0.92 ns of slew) is
the path at +0.009 ns.

Sign-off
--------

``signoff run signoff/ace.toml -j 7 --record`` on the final database, from ``make signoff``:

::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       2 of 2 items passed
   SIGNOFF PASS ace: 30 passed; not applicable: frozen, rebuilt, levels, record

=====================================  ==========================  ==========================
class                                  route-11                    route-12
=====================================  ==========================  ==========================
setup, slow                            -0.038 ns, 1 endpoint       +0.009 ns (pass)
setup, typical and fast                                            +2.423 and +3.187 ns
hold, fast                             +0.027 ns                   +0.027 ns
port skew, clk_core slow               0.403 ns                    0.403 ns
clock slew, typical                    87.6 ps                     87.6 ps
fanout, slew, capacitance              no pin over                 no pin over
clock skew (sign-off's figure)         0.987 ns                    0.987 ns
placed cells                           89,648                      89,653
cell area                              1,532,154 um2               1,532,234 um2
utilization (sign-off's figure)        48.4%                       48.4%
static IR drop                         0.10% at 48.9 mW            0.10% (1.2 mV) at 48.9 mW
DRC (main rules), LVS                  0, pass                     0, pass
=====================================  ==========================  ==========================

``signoff run signoff/ace.toml -j 7 --release`` on the same database, after that run had recorded its figures:

::

   PASS  record       19 of 19 items passed
   SIGNOFF PASS ace: 31 passed; not applicable: frozen, rebuilt, levels

The project's own checks in the same make signoff: the views of the final database and their check passed (and the
check failed on the fast model written with the slow corner loaded, 1,736 clock-to-output entries not below
typical), the IR feed points equal signoff/ace.sources.toml, the scan shift passed through all 32 chains (and the
cut chain failed it), the four-state checks passed on the RTL and the netlist, and the floorplan check passed. The
ECO readiness check gave the same figures as route-11 (and its failing case failed on a density limit of 5%):

::

   PASS compare slack 0.379 ns at slow with 5% OCV, u_edge_step.g_lane[0].queue_entry[0][0]$_DFF_P_/Q to
        u_xsort.slot[99]$_DFF_P_/D, limit 0.300 ns
   FAIL sorter density 68.0% in the bin at 1522.2 1791.6 um, limit 60.0%
   FAIL utilization 48.59% with both ECOs (cells 1532234, 500 instances 8545, macros 1147235 um2, core 5532294 um2),
        limit 48.0%

Both ECOs ran the same fix stage after their repair (eco1-05, eco2-04). On each, the stage's rounds mended the next
two paths into the base's close gate as well (an o21ai_1 over 80 um, the a22oi_1 _160931_ over 320 um, a nor2_2, an
a21oi_1 and a buf_1 made a buf_4), and both ECO databases read +0.036 ns at slow. A third round in the base would
likely give the same; it was not run, since the base had passed.

Not run or not checked
----------------------

- The kit's extra DRC rules were not run (``extra_rules = false``, as a release run of a block over 10,000 cells
  takes them), and sign-off notes that density was not checked: the block has filler cells and no metal fill.
- The fix stage was run once on this database. It was not tried on another.
