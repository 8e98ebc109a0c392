Run skew-01: where layout-01's setup miss at global route comes from
===================================================================

Layout-01 (make signoff of 5be2966) ended its global route stage at WNS -1.283 ns, TNS -514.9 ns, at slow, after the
stage's repair, against -0.573 ns and -68.0 ns in trial-04. Skew-01 read that database and the tree stage's database
again in OpenROAD on one thread, with the flow's own libraries, SDC and parasitics (global route estimates), and
split every failing endpoint's miss into clock skew (after the reconvergence credit) and data path. The session
reproduced the stage's own figures (-1.283 ns, TNS -514.935 ns, hold -0.075 ns at fast). Nothing was written back to
either database.

Failing endpoints
-----------------

=========================================  =====  =========  =========  ===============  ===================
group                                      count  worst ns   TNS ns     TNS from skew    pass at zero skew
=========================================  =====  =========  =========  ===============  ===================
u_div_ratio remainder and quotient         18     -1.283     -20.4      -12.5            0
u_div_cx remainder, shift, quotient        20     -0.976     -15.5      -7.5             2
g_cy[1] and g_cy[0] u_div_cy               36     -0.865     -21.8      -0.6             1
u_span_fill map_word                       1,113  -0.793     -359.0     -358.8           1,105
u_span_fill, other registers               131    -0.430     -13.1      most             most
u_run_label, gate enables included         167    -0.547     -34.5      most             most
u_blob_acc, gate enable included           48     -0.649     -11.3      -11.3            48
u_edge_step                                62     -0.481     -17.0      most             most
u_xsort                                    100    -0.307     -11.6      -11.6            100
u_group_fifo, u_run_cut                    48     -0.471     -9.4       partly           some
all                                        1,750  -1.283     -514.9     -462.9           1,582
=========================================  =====  =========  =========  ===============  ===================

Two causes
----------

- Skew. The tree stage balances the mean arrival of the free registers against the gated ones only. It put two
  buf_16 ahead of the free register tree (means 3.486, 3.591, 3.690 against 3.673 ns), which delays all 3,270 free
  registers, the aperture memory's read registers among them. span_fill's group registers sit behind a gate with
  14 latency buffers (4.21 to 4.25 ns, the latest in the tree) and launch into map_word registers on gates at about
  3.1 ns: 0.96 ns of skew against 1,113 endpoints, which pass at zero skew.
- Data path. The dividers miss on their data path alone: the ratio divider's start step from the aperture read
  register (8.666 ns of logic, -0.589 ns at zero skew), cx (-0.518 ns) and the cy step path inside one gated branch
  (-0.862 ns), each through about 40 levels of nand2 and nand3 ripple. After the tree the ratio start path had
  8.050 ns of logic and met at zero skew (+0.048 ns).

Launch and capture of the worst path share only the clock port, so no reconvergence credit applies:

::

   3.808 ^ u_blob_match.u_mem_aperture.rd_data[1]$_DFF_P_/CLK   (free tree, 11 delaybuf, 2 free_tree_delay)
  12.474 ^ u_blob_match.u_div_ratio.remainder[2]$_DFF_P_/D
  11.809 ^ u_blob_match.u_div_ratio.remainder[2]$_DFF_P_/CLK   (step_clk gate, 10 delaybuf)
  -1.283   slack (VIOLATED)

Levers tried in memory
----------------------

Each edit was made in the session only, with an incremental global route after it.

===============================================  =============  ========  =========  ==========================
lever                                            ratio start    WNS ns    TNS ns     note
===============================================  =============  ========  =========  ==========================
none                                             -1.283         -1.283    -514.9     hold -0.075 ns
five buf_4 ahead of the ratio divider's gate     -0.671         -1.153    -512.6     hold -0.151 ns on a scan
                                                                                     input, needs delay cells
the two free_tree_delay buffers removed          -1.077         -1.153    -521.9     SRAM read slack 1.039 to
                                                                                     0.852 ns
span_fill's late gate hung three levels higher   unchanged      -1.283    -505.2     next late launch takes over
===============================================  =============  ========  =========  ==========================

With either divider lever the worst path is the ratio divider's own step path (quotient[15] to remainder[2],
-1.153 ns), whose ends share one gated branch. The next layout therefore needs both a clock change (latency taken
out above span_fill's late gates and the divider's gate balanced with its launch registers) and a shorter divider
step at the cause, in synthesis or RTL.

Not run
-------

- The branch arrival table of the global route database (a script fault), the step path's reconvergence credit,
  any combination of levers, hold repair after them, and any reading on extracted wires.
- One in-memory buffer insertion crashed OpenROAD (a floating-point exception under incremental routing) and was
  made again by editing the database in memory.
