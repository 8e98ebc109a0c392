route-11: closure on route-10's routed database
===============================================

Route-11 starts from route-10's repair stage (the same RTL, synthesis, placement, tree and routes, reused by the
stages' content hashes) and adds two stages on the routed database, close and trim, then final and the whole
sign-off run. Every stage ran on 8 threads, cores 7 to 14.

Causes read from route-10
-------------------------

Route-10's sign-off missed setup by 1.008 ns on run_label's close gate, clock slew at 20 blob_match register pins and
fanout at two clock buffers. The worst paths, read on the repair stage's own extraction (which gave sign-off's
-1.008 ns exactly):

- An a221oi_1 placed 307 um from its only load (a nand4_1 input) drove 81 fF with 1.63 ns of slew, and took 1.38 ns,
  with 1.08 ns more in the nand4_1 behind it. On paths within 0.3 ns of failing, 8 such drivers saw more than 0.8
  ns of slew, among them three nand4_1 over 280 um at 2.1 to 2.4 ns. The repair stage sizes only, and these cells
  have no larger size, so it could not mend them.
- The blob_match feature clock's four leaf buffers stood at y = 268 um and their registers (ap1, ap2, overflow_mark,
  third_seen) at y = 514 to 537 um, so that 6 to 7 registers on a 250 um wire saw 0.41 ns of clock slew at slow.
- clknet_0_u_res_tx.data_clk and clknet_0_u_pkt_rx.head_clk each drove 16 tree buffers.

Close stage
-----------

flow/close.tcl works on the routed database in rounds. Each round extracts as sign-off does, buffers every net on a
path within 0.3 ns whose loads see over 0.5 ns of slew across more than 60 um (a buf_8 beside the driver), buffers
any register leaf over 0.15 ns of clock slew at slow at the centre of its registers, repairs, splits clock nets over
a fanout of 8 onto a second buffer of the same size on the same input, legalizes the new and resized cells with
every other cell locked, and routes only the changed nets. Rounds after the first size only, since rebuffering
stopped on the incremental global routes of a session that had routed once (RSZ-0074 on place39781/X in the first
start). The stage keeps the round with the best setup slack that meets hold.

=====================  ==========  ==========  ==========  ============  ==========  ===============
after                  setup (ns)  TNS (ns)    hold (ns)   clock slew    clock       nets rerouted
                       slow        slow        fast        slow (ns)     fanout
=====================  ==========  ==========  ==========  ============  ==========  ===============
route-10 repair        -1.008      -24.821     +0.009      0.406         16
round 1                -0.208      -1.739      +0.027      0.120         8           416
round 2 (kept)         -0.025      -0.029      +0.027      0.120         8           54
round 3                -0.090      -0.156      +0.027      0.120         8           42
=====================  ==========  ==========  ==========  ============  ==========  ===============

Round 1 put 78 buffers on long nets, 20 registers behind 4 leaf buffers and split the two clock nets. The resizer
read -0.406 ns after those edits and +0.044 ns after its repair, and the extracted wires read -0.208 ns. The kept
round left one data buffer (place43428) at a fanout of 9.

Trim stage
----------

flow/trim.tcl is one more round in a fresh session on the close stage's database, with buffering allowed and a
setup margin of 0.2 ns, the gap between estimate and extraction measured in the close rounds. repair_design put a
buffer on the fanout-9 net, and the setup repair inserted 31 buffers and resized 32 cells. 143 nets were routed
again. The resizer read +0.091 ns and the extracted wires -0.038 ns, on one endpoint (the close gate), with every
slew, capacitance and fanout limit met and hold at +0.027 ns. The final stage takes this database.

A second version of the stage, which buffered the long nets first as the close rounds do, read +0.141 ns in the
resizer and -0.103 ns extracted (TNS -0.210 ns, 5 endpoints in the same early close). It was not kept, and the
committed stage is the first version.

The remaining path goes from seen_cur through another a221oi_1 (_158741_, 52 fF, 1.07 ns of slew, 0.91 ns) into the
close gate's enable, whose clock pin arrives 1.15 ns ahead of the launching register. The estimate of the changed
nets stays optimistic by 0.1 to 0.25 ns on this path in every round, so repair alone does not settle it.

Sign-off
--------

The whole sign-off run on the final database (``signoff run signoff/ace.toml -j 8 --record``, commit 4a1f3d1's
flow, with signoff/pending still holding route-10's rows) passed 27 checks, among them drc, lvs, equiv, rtl,
gatesim, routing, antenna, ir and power, and was open on slack only. It failed electrical and clocks for one reason:
their pending rows of route-10 had nothing left under them, and signoff requires such rows to be removed. They are
removed, and ``--only lock,electrical,clocks,slack`` on the same database after that gives the result below.

::

   OPEN  slack      setup/func/slow_1p08V_125C: -0.038212 ns (at least 0), u_run_label.seen_cur[189]$_DFF_PN0_/Q
                    to _244267_/GATE; 1 of 21763 endpoints miss, by 0.03821 ns in all
   PASS  clocks     slew/func/typ_1p20V_25C: 87.647 ps (at most 150); port_skew clk_core slow 0.40257 ns (at most 0.5)
   PASS  electrical fanout: worst _121218_/Y 8 (at most 8); slew and capacitance 0 pins over at every corner
   PASS  ir         drop/VSS 0.10017 % (1.2 mV), drop/VDD 0.094 %
   PASS  drc        3 of 3 items passed

=====================================  ==========================  ==========================
class                                  route-10                    route-11
=====================================  ==========================  ==========================
setup, slow                            -1.008 ns, 79 endpoints     -0.038 ns, 1 endpoint
setup TNS, slow                        -24.8 ns                    -0.038 ns
hold, fast                             +0.009 ns                   +0.027 ns
port skew, clk_core slow               0.416 ns                    0.403 ns
clock slew, typical                    338 ps at 20 pins           87.6 ps (pass)
fanout                                 2 clock buffers at 16       8 at most (pass)
clock skew (sign-off's figure)         1.003 ns                    0.987 ns
placed cells                           89,466                      89,648
cell area                              1,528,600 um2               1,532,154 um2
utilization (sign-off's figure)        48.4%                       48.4%
static IR drop                         0.10% at 48.9 mW            0.10% at 48.9 mW
=====================================  ==========================  ==========================

The closure added 182 cells and 3,550 um2 of cell area.

The project's own checks on the same final database: the views and their check (and its failing case), the IR feed
points, the scan shift through all 32 chains (10,556 flops) and its failing case, the four-state checks on the RTL
and the netlist, and the floorplan check passed. The ECO readiness check (and its failing case) gave:

::

   PASS compare slack 0.379 ns at slow with 5% OCV, u_edge_step.g_lane[0].queue_entry[0][0]$_DFF_P_/Q to
        u_xsort.slot[99]$_DFF_P_/D, limit 0.300 ns
   FAIL sorter density 68.0% in the bin at 1522.2 1791.6 um, limit 60.0%
   FAIL utilization 48.59% with both ECOs (cells 1532154, 500 instances 8545, macros 1147235 um2, core 5532294 um2),
        limit 48.0%

The compare paths gained 0.645 ns against route-10 (-0.266 ns), from the buffers on long nets, among them three
nand4_1 of the sorter's feed at 2.1 to 2.4 ns of slew.

Not run or not checked
----------------------

- The extra DRC rules were not run, as before, and sign-off notes that density was not checked.
- flow/close.tcl and its rounds were run once, in this run. The stage's output depends on the repair stage's
  database and was not tried on another.
