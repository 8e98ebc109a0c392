route-03: freeze RTL in the frozen outline, routed, with a sign-off run
========================================================================

We ran the whole flow of commit 8850a29 from synthesis: the RTL of fb15c73 (the changes of design review findings
14 to 18) in the frozen outline of 2,632.32 x 2,101.68 um. Placement ran on 7 threads (cores 8 to 14), the back end
with ``BACK_THREADS=7``. The reroute stage stopped (below), so the final stage took the detailed route:
``make flow-final-picture FINAL_FROM=droute``. Sign-off ran as two commands side by side, every check but drc
(``--only ... --record``, build/flow_back/signoff, which wrote runs/signoff.csv) and drc alone
(build/flow_back/signoff_drc). The first ended with SIGNOFF FAIL: 22 passed; failed rtl, crossings, antenna, ir,
slack, clocks and electrical; drc not run.

.. image:: route-03.png
   :width: 600

Stages
------

=================================================  ==========  ==========  ==========  ===============
point                                              WNS (ns)    TNS (ns)    hold (ns)   cells, um2
=================================================  ==========  ==========  ==========  ===============
placed, ideal clocks                               -0.050      -0.2        -0.670      1,301,712
after the tree, before repair                      -1.602      -153.6      -0.401
after the tree's repair                            -0.178      -0.2        +0.034      1,486,300
global route, before repair                        -3.463      -1,484.4    -0.204
global route, after repair                         -0.579      -60.9       +0.004      1,491,203
detailed route, nominal extraction                 -1.141      -11.4       -0.099      1,491,355
=================================================  ==========  ==========  ==========  ===============

Placed, the cells and macros fill 44.3% of the frozen core. The tree's repair inserted 113 buffers, resized 134
cells and added 1,644 hold buffers. Global route converged with no overflow (7.09 m of wire) and its bounded repair
added 22 buffers, resized 63 cells and added 156 hold buffers. Detailed route ended with no violation, and one
antenna violation was left after its single round of diodes. Routed, the block has 88,109 cells of 1,491,355 um2 and
fills **47.7%** of the core with the macros, under the 48% that the outline was derived for (ACE plan, Floorplan).
The clk_core tree at global route: skew 0.74 ns at slow, mean insertion 3.62 ns, SRAM offset -0.72 ns mean.

The reroute stage (repair on the extracted layout) repaired the design as in route-02 (13 buffers, 107 cells
resized, 569 hold buffers with its 0.06 ns margin, 3,334 nets to reroute), but the router then stopped reading the
wires kept from the detailed route:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1112.405, 1743.12) end=(1112.64, 1743.84), layer Metal2
   on net net495

The 45 such wires end on SRAM pins (y = 129.99 and 1743.12 um, the pin rows of the south row and the edge banks)
and on block pins of the east edge. We take them to be the detailed router's own off-grid access to pins that, in the
frozen outline, no longer lie on the track grid: the first detailed route wrote them without complaint, and only the
second, which reads them back from the database, stops. This was not traced further. The stage now also keeps unchanged cells locked while the new ones are legalized. A trial that also rerouted every
net on an SRAM or block pin (4,609 nets, each pin reconnected to mark its net for the incremental global route) gave
717,650 violations after the router's first iteration and was stopped; that change was not kept. The off-grid pin
access is not mended, and the stage has not run to its end on this database.

Sign-off
--------

==================  =======  =============================================================================
check               result   figure or cause
==================  =======  =============================================================================
lock, design        pass
bench, coverage     pass     16 of 16 items on the freeze RTL
mutants             pass
gatesim             pass
size, structure     pass
equiv               pass
crossings           fail     u_pix_fifo.rd_bin[4] to the read pointer's synchronizer was unlisted; synthesis
                             keeps the Gray pointer's top bit under the binary name. Listed in cdaff38, after
                             which ``--only crossings`` passes (build/flow_back/signoff_crossings)
rtl                 fail     4,955 of 9,944 registers and 2 macro inputs differ, for the cause given in route-02
placement, grid     pass
macros, routing     pass
antenna             fail     1 net: u_res_tx.entry_0[44] on Metal2, ratio 401 against 200
parasitics          pass
corners             pass
power               pass
ir                  pass     0.13% (1.6 mV) at 44.5 mW, fed at the 980 points of 4af9dca (``--only power,ir``,
                             build/flow_back/signoff_ir). In the main run it stopped on the old points, which lie
                             on no strap of the frozen outline
lvs                 pass     13 of 13 items, SRAMs as black boxes
electrical          fail     126 pins over the slew limit at slow (worst 4.93 ns against 2.51 ns), 34 over
                             the capacitance limit (worst 375 fF against 300 fF)
slack               fail     setup -1.663 ns at slow (445 of 21,724 endpoints, TNS -90.5 ns); hold -0.077 ns at
                             slow, -0.071 ns at typical, -0.068 ns at fast (3, 13 and 79 endpoints)
clocks              fail     clock slew at typical 335 ps against 150 ps at 23 registers of run_label
sdc                 pass
constrained         pass
exceptions          pass
drc                 not      started beside the main run. 6 of its 9 parts ended with no item; extra0,
                    ended    extra3 and extra4 were still running when the work was landed
==================  =======  =============================================================================

Report lines:

::

   fail setup/func/slow_1p08V_125C: -1.6632 ns (at least 0), u_run_label.pb_head[1]$_DFF_PN0_/Q to
        _218932_/GATE; 445 of 21724 endpoints miss, by 90.46 ns in all
   fail hold/func/fast_1p32V_m40C: -0.067938 ns (at least 0), u_pkt_rx.ap_wr_data[43]$_DFF_P_/Q to
        u_edge_step.u_mem_bank1_hi.u_macro/B_DIN[11]; 79 of 21710 endpoints miss, by 1.314 ns in all
   fail nets: 1 nets break an antenna rule: u_res_tx.entry_0[44] on Metal2 at _204083_/A0 (ratio 401.03, at most 200.00)

**Setup.** The worst path runs from run_label's pb_head into a clock gate's enable. About 1 ns of it is a string of
ten rebuffer cells (sg13g2_buf_1, 0.10 ns each) that setup repair left on a side branch. Removing such strings
before the last repair, and the repair on the extracted layout, are the next steps; the RTL is not the limit on
this path.

**Hold.** Against route-02 the hold misses fell from 0.452 to 0.077 ns at slow. The worst are SRAM data inputs of
the edge banks at the fast corner, where the SRAM clock stands 0.29 ns ahead of the registers.

Own checks on this database: the scan shift simulation passes through all 32 chains and 10,532 flops, and the
four-state check on the final netlist passes. The IR feed points were generated for the old outline when this run
started; the file for the frozen outline followed in 4af9dca.

**rtl, trial of the RTL change.** With u_xsort.slot, u_span_fill.queue and u_span_fill.partial_ap declared as
packed arrays (commit after this record), the bench passes and ``signoff run --only rtl`` on that RTL's detailed
placement pairs every register but three and matches every macro input:

::

   FAIL  rtl          5 of 6 items passed, 674 s
        fail registers: 3557 of 10658 registers' next states differ from the RTL: u_blob_acc.held_rec[0], ...
        note: 3 registers of the RTL have no partner: u_edge_step.cur_records[9], u_pix_fifo.rd_gray[4],
        u_pix_fifo.wr_bin[4]

The three are registers that synthesis merges with an equal one (the Gray pointers' top bits with the binary
ones). In the random cycles the RTL starts them apart, which we take to be why the cones behind them (the pixel
FIFO's words into run_cut, and from there the labels) still differ. Keeping them apart in synthesis is the next
step; it was not tried.

Open after this run
-------------------

- Setup, slew and capacitance: rebuffer strings, and the reroute stage, which needs the off-grid pin access mended.
- Hold at the edge banks' data inputs at the fast corner.
- One antenna violation after detailed route: a second round of diodes.
- Clock slew at 23 registers of run_label behind a gated branch.
- rtl: as in route-02.
