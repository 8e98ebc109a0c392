route-10: early-close tree in run_label, whole flow and sign-off run
====================================================================

Route-10 ran the flow from synthesis on 8 threads (cores 7 to 14) with run_label's early close and fresh vector
changed after route-08 (commits a1cb4a2 to 0df5ba6, the plan's RTL freeze section), then the whole sign-off run.
Route-08's repair stage had missed setup at slow by 0.547 ns on 25 endpoints, all from hist_loser[0] through a
256-bit decode and the encoder into close_label, close_row and their clock gate.

Attempts
--------

Three starts were stopped before the routed one, each at the stage that showed its cause:

- a1cb4a2 (the lowest three closing labels from a tree of registers): the resize stage's setup repair stalled at
  -0.365 ns on fresh-to-fresh paths of about 45 cells, through fresh's encoder, the command compare and the 256-bit
  decode of the clear. 3ad8e27 looks the command's labels up in the one-hot lowest bit of fresh instead.
- 167a3c1 was the same logic as a1cb4a2 written so that Verilator builds it; it was stopped for 3ad8e27 before its
  placement ended.
- 3ad8e27: the tree stage's repair stalled at -1.313 ns on the enable of a clock gate over all 256 fresh registers.
  With ideal clocks the enable had 2.36 ns to spare, but the gate's clock pin sits a subtree ahead of the launching
  registers. 0df5ba6 clears fresh through a mask a bit wide, and synthesis then gives fresh no shared gate (1,556
  gated registers in run_label against 1,812).

Each RTL step was proved equal to main's run_label at every register with Yosys (equiv_make and equiv_simple, 6,450
points). The bench, coverage and mutants pass on the merged main (26 of 30 and 16 of 20 mutants, with the new
early_close bench case).

Stages
------

=========================================  ==========  ==========  ==========  =============
point                                      WNS (ns)    TNS (ns)    hold (ns)   design area
=========================================  ==========  ==========  ==========  =============
synthesis                                                                      2.864 mm2
detailed placement, ideal clocks           -0.004      -0.015                  2.460 mm2
after the tree, before repair              -2.384      -76.9       -0.352
after the tree's repair                    -0.142      -0.5        +0.023      2.655 mm2
global route, before repair                -1.203      -527.7      -0.383
global route, after repair                 -0.144      -1.5        +0.014      2.669 mm2
repair round 1, extracted                  -1.264      -135.2      -0.099
repair round 2, extracted                  -0.979      -31.9       +0.006
repair round 3, extracted                  -0.741                  +0.009
after round 3's route, extracted           -1.008      -24.8       +0.009      2.676 mm2
=========================================  ==========  ==========  ==========  =============

Against route-08 the early close no longer starts at hist_loser, and global route came out 0.6 ns better before
its repair (-1.203 against -1.839) and 0.1 ns better after it. Synthesis grew by 85,000 um2, 3.1%, mostly the tree
and the lowest-bit mask.

Repair stage
------------

The first start of the repair stage stopped in its second round in repair_design with RSZ-0074 (net34729: the
global route reached 5 of its 6 pins), as route-09 had. The incremental global routes of rerouted nets no longer
cover every pin, so 74b25da estimates changed nets from the placement after the first round. The stage then ran
its three rounds. The resizer read -0.575, -0.611 and -0.434 ns at the end of its rounds, and the extraction after
each route read -0.979, -0.741 and -1.008 ns: the placement estimate of the rerouted nets is optimistic, and the
stage keeps the last round, not the best one.

The worst paths on the first extraction:

::

   _244267_/GATE (close_label and close_row gate)   -1.111   from u_run_label.seen_cur[185]
   u_res_tx.entry_1[82]$_DFF_P_/D                   -1.264   from u_blob_match.u_mem_aperture.rd_data[18]
   u_run_label.cmd_label[0]$_DFF_P_/D               -1.03    from u_run_label.head_node[2]

- The gate's clock pin arrives at 2.674 ns and the launching register's at 3.716 ns, so the enable loses 1.04 ns
  to the tree before its logic, which held two undersized cells (a221oi_1 at 0.086 pF, 1.47 ns, and nand4_1,
  1.06 ns).
- The res_tx path launches 0.79 ns later than it captures, across the aperture memory's read register and long
  wires.
- head_node[2]'s register drives 0.294 pF with 1.83 ns of slew into a string of buf_1.

The repair stage's setup repair only sizes cells and swaps pins, so it can't remove these causes. The gate needs
its clock from later in the tree, or no gate, and the other two paths need buffering and placement.

Port net names
--------------

The first sign-off run of this database failed structure, equiv, gatesim, power and ir: the written netlist joined
every output port to the net behind its port buffer, which had kept the port's name since placement, so that each
output had a loop and two drivers. The final stage now gives each port's net the port's name (124 nets, 28596d8)
and the sign-off run was repeated on the same routed database.

Sign-off
--------

The whole sign-off run on 28596d8 (``make signoff``, 14 cores, with --record) ended SIGNOFF OPEN with 27 checks
passed, among them equiv, rtl, gatesim, crossings, routing, antenna, power, IR drop, LVS and DRC on the kit's main
rules, and open on slack, clocks and electrical:

::

   OPEN  slack      setup/func/slow_1p08V_125C: -1.0076 ns, u_run_label.seen_cur[188]$_DFF_PN0_/Q to _244267_/GATE;
                    79 of 21763 endpoints miss, by 24.81 ns in all
   OPEN  clocks     slew/func/typ_1p20V_25C: 338.07 ps (at most 150), u_blob_match.ap2[5]$_DFF_P_/CLK; 20 of 10556 pins
   OPEN  electrical fanout/func/slow_1p08V_125C: 2 pins over; clkbuf_0_u_pkt_rx.head_clk/X 16 (at most 8),
                    clkbuf_0_u_res_tx.data_clk/X 16 (at most 8)

=====================================  ==========================  ==========================
class                                  route-06                    route-10
=====================================  ==========================  ==========================
setup, slow                            -0.557 ns, 515 endpoints    -1.008 ns, 79 endpoints
setup TNS, slow                        -86.3 ns                    -24.8 ns
hold, fast                             -0.022 ns, 1 endpoint       +0.009 ns (pass)
port skew, clk_core slow               1.663 ns                    0.416 ns (pass)
clock slew, typical                    194 ps at 4 registers       338 ps at 20 registers
slew and capacitance                   26 and 16 pins over         pass
fanout                                 pass                        2 clock buffers at 16
utilization (sign-off's figure)        48.1%                       48.4%
static IR drop                         0.17%                       0.10% (1.2 mV) at 48.9 mW
=====================================  ==========================  ==========================

- The two fanout misses are the buffers that the tree stage puts beside a clock gate with a long output net
  (e70d182): each takes all 16 registers of its gate, and the tree builder leaves the net below it alone.
- The clock slew misses are at blob_match's registers (worst ap2[5]). Their part of the tree was not read in this
  run.

Not run or not checked
----------------------

- The repair stage has no rule to keep its best round.
- The extra DRC rules were not run, as before.

.. image:: route-10-units.png

Route-10's final database by unit (``make units``).

The project's checks after the sign-off run, in the same ``make signoff``: the views and their check (and its
failing case), the IR feed points against the final database, the scan shift through all 32 chains (10,556 flops)
and its failing case, the four-state checks on the RTL and on the synthesized netlist, and the floorplan check all
passed. The ECO readiness check failed on all three limits:

::

   FAIL compare slack -0.266 ns at slow with 5% OCV, u_edge_step.g_lane[0].queue_entry[0][0]$_DFF_P_/Q to
        u_xsort.slot[258]$_DFF_P_/D, limit 0.300 ns
   FAIL sorter density 68.0% in the bin at 1522.2 1791.6 um, limit 60.0%
   FAIL utilization 48.52% with both ECOs (cells 1528554, 500 instances 8543, macros 1147235 um2, core 5532294 um2),
        limit 48.0%

make signoff stopped there, so the ECO views that follow it in the Makefile were not written by this run.
