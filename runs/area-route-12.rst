area-route-12: cell area by class and the clock trees of route-12
=================================================================

Route-12's databases were rebuilt from an empty build folder: the placed database (flow/detail), the clock tree
(cts), the last routed stage (fix) and final. Each was measured by scripts/area_classes.tcl with

::

   make area AREA_ODB=<stage folder>/ace.odb AREA_RUN=route-12-<stage>

on one core and one thread. The literal blocks below are copied from the script's report.txt of route-12-fix, and
the tables take their figures from the summary.txt of each run. The cts database was timed on placement
parasitics. The fix and final databases were extracted by the script with sign-off's rules (extract_corners in
flow/back.tcl), which takes about a minute of the three that a routed database needs. Fix and final gave the same
figures in every class, tree and signal buffer tree. Final only adds 728,232 fill cells (sg13g2_fill_1 and
sg13g2_fill_2, 2,591,869 um2), which stay outside the standard-cell total, as the 194 antenna cells do. No tap or
decap cells are placed.

Area by class
-------------

==================================  ======  =========  ======  =========  ======  =========
class                               placed             cts                fix and final
----------------------------------  -----------------  -----------------  -----------------
\                                   cells   um2        cells   um2        cells   um2
==================================  ======  =========  ======  =========  ======  =========
scan flops                          10,556    670,470  10,556    670,506  10,556    670,637
other flops and latches                  0          0       0          0       0          0
clock tree buffers and inverters         0          0   4,232    162,661   4,238    162,846
clock gates                            134      4,133     134      4,133     134      4,133
hold delay cells                         0          0   1,830     29,883   2,349     38,358
signal buffers                      13,943    132,731  14,063    134,140  14,735    147,884
inverters                            6,965     48,503   6,965     48,530   6,965     48,624
ties                                 1,459     10,589   1,459     10,589   1,459     10,589
logic                               49,023    446,400  49,023    446,867  49,023    448,106
standard cells                      82,080  1,312,825  88,262  1,507,309  89,459  1,531,178
antenna cells (apart)                    0          0       0          0     194      1,056
macros (apart)                           9  1,147,235       9  1,147,235       9  1,147,235
==================================  ======  =========  ======  =========  ======  =========

The core is 5,532,294 um2 at every stage.

=========================================  ======  ======  =============
utilization                                placed  cts     fix and final
=========================================  ======  ======  =============
standard cells / core                      23.73%  27.25%  27.68%
standard cells and macros / core           44.47%  47.98%  48.41%
as ECO readiness counts, no ECO allowance  44.47%  47.98%  48.43%
as ECO readiness counts, with allowance    44.61%  48.14%  48.59%
=========================================  ======  ======  =============

scripts/eco_readiness.tcl does add the ECO allowance: 500 instances (eco_instances in flow/settings.tcl) at the mean
area of the cells it counts, 8,545 um2 on fix. It counts every cell that is neither a macro nor a filler, so the
antenna cells are in it (1,532,234 um2 on fix), and it gives the 48.59% of route-12's record.

Against an earlier count of the fix database, scan flops, logic, hold delay cells, ties, the core and the macros
agree. The other classes differ by the clock tree builder's dummy loads, 698 buffers and inverters (names
clkload*, CTS-0207 in the cts log) whose inputs hang on clock nets and whose outputs are unconnected. With no output
net they carry no clock net type, so the earlier count put them with the signal buffers and inverters. This script
counts them with the tree.

================================  ================  ================  ======================================
class                             earlier count     this script       difference
================================  ================  ================  ======================================
clock tree buffers and inverters  3,540 / 156,372   4,238 / 162,846   +698 dummy loads, +6,474 um2
signal buffers                    14,807 / 150,388  14,735 / 147,884  72 dummy buffers (buf_8, buf_16)
inverters                         7,591 / 52,594    6,965 / 48,624    626 dummy inverters (inv_1 to inv_8)
total                             1,532,234         1,531,178         194 antenna cells, 1,056 um2
================================  ================  ================  ======================================

The earlier total was ECO readiness's count. Its listed classes add up to 1,527,044 um2, and the other 5,190 um2
are the clock gates (4,133) and the antenna cells (1,056).

Clock trees
-----------

=====================================  ==============  ==============  ===========  ===========
figure                                 clk_core, cts   clk_core, fix   clk_pix,     clk_pix,
                                                                       cts          fix
=====================================  ==============  ==============  ===========  ===========
registers, SRAM clock pins             9,395, 15       9,395, 15       1,161, 0     1,161, 0
clock gates                            117             117             17           17
leaf buffers                           1,999           2,000           279          279
inner buffers                          1,061           1,066           195          195
dummy loads                            648             648             50           50
tree area (um2, gates apart)           140,886         141,071         21,775       21,775
registers per leaf                     4.69            4.69            4.16         4.16
buffers from port to register          14 to 25        14 to 25        7 to 10      7 to 10
insertion at slow, min (ns)            3.271           3.087           1.446        1.484
insertion at slow, mean (ns)           3.711           3.582           1.492        1.517
insertion at slow, max (ns)            4.086           4.123           1.549        1.583
switching power at slow (mW)           10.59           11.59           0.32         0.33
internal power at slow (mW)            19.94           19.98           0.66         0.66
=====================================  ==============  ==============  ===========  ===========

Power is instance_power of the tree's buffers, dummy loads and gates, at the slow corner (the only one with
parasitics here), with OpenSTA's activity. A net on the ungated part of a tree makes two transitions a period,
while a net behind a gate gets the activity that OpenSTA propagates from the gate's enable, on its default input
activity: 0.58 transitions a period on average behind clk_core's gates and 0.14 behind clk_pix's. So these are not
the workload's figures, and sign-off's power at typical was not compared.

The trees are deep. clk_core passes 14 to 25 buffers (21 on average) from its port to a register, and its mean
insertion delay is 3.58 ns of the 8.695 ns period. The builder's latency balancing added 140 delay buffers to
clk_core and 10 to clk_pix (CTS-0036).

The builder's sink buffer is sg13g2_buf_16 (CTS-0051), the root buffer that flow/cts.tcl names, so 1,817 of
clk_core's 2,000 leaves and all 279 of clk_pix's are buf_16 (95,074 um2 together). The buf_8 leaves are mostly the
flow's own leaf and SRAM clock buffers. The clock tree class holds 10.6% of the standard-cell area, more than the
signal buffers. Smaller leaves (the builder's -sink_clustering_buffer) were not tried.

Registers per leaf
------------------

clk_core's leaves drive 4.69 registers on average, although the builder clusters up to 8 within 100 um. From the
fix report:

::

   Leaf buffers drive 4.69 registers on average (9,377 registers on 2,000 leaves).

   registers per leaf   0   1   2    3    4    5   6   7    8  >8
   ------------------  --  --  --  ---  ---  ---  --  --  ---  --
   free tree           55  52  21   35   44    3  29  25  265   0
   behind a gate        3  21  17  204  765  230  90  27  114   0

   subtrees            count  registers  leaves  registers per leaf  leaves each  leaf diameter um  register spread um
   ------------------  -----  ---------  ------  ------------------  -----------  ----------------  ------------------
   free tree               1      2,859     529                5.40        529.0                78                4211
   gates of 1 to 8         6         41      12                3.42          2.0                33                  63
   gates of 9 to 16       20        221      44                5.02          2.2                95                 196
   gates of 17 to 32      34        857     183                4.68          5.4               133                 646
   gates of 33 to 64      19      1,096     290                3.78         15.3               161                1321
   gates of 65 to 128     34      3,075     742                4.14         21.8               156                1433
   gates of over 128       4      1,246     200                6.23         50.0                92                1489

Small gates do not explain the mean: only 6 gates have 8 registers or fewer, with 12 leaves. The mean comes from
the gates of 33 to 128 registers, 53 gates with 4,171 registers on 1,032 leaves, about 4 registers a leaf. Their
registers lie far apart, 1.3 to 1.4 mm of half perimeter per gate. For such a gate the builder splits the sink
region in halves until no more than 8 sinks are left in each part (CTS-0032), and the parts stay much wider than
the 100 um cluster diameter. span_fill's 16 map gates show it in the cts log: 72 sinks over 787 x 711 um give 36,
18, 9 and then 4 or 5 sinks a part, in parts of about 197 x 178 um, so each gate ends in 16 leaves of 4.5 registers
on average. run_cut's 16 entry gates (59 registers, 3.7 a leaf) and the pixel FIFO's 16 word gates on clk_pix (67
registers, 4.19 a leaf) end the same way, each in 16 leaves.

The free tree holds 5.40 registers a leaf, 78 um across, with 265 of its 529 leaves at 8. Of the rest, 55 drive no
register: 15 are the SRAM clock buffers, 29 drive only clock gates, and 11 drive only one of the builder's dummy
inverters. Most of the leaves with 1 to 3 registers are the flow's leaf buffers (flow/cts.tcl, LEAVES), which split
over-full or slow leaf nets into groups of at most 8 within 60 um and leave small remainders.

The 11 leaves above, and 2 more behind gates, are a fault of that leaf step. It takes every sink that is not a
buffer, a clock gate or a macro for a register, so a dummy inverter (clkload*, inv_4 or inv_8) is grouped and gets
a buf_8 of its own. The 13 buffers drive nothing else (307 um2). flow/cts.tcl was not changed.

Signal buffers
--------------

From the fix report:

::

   fanout      1      2    3      4      5      6      7      8  9-16  17-32  >32
   ------  -----  -----  ---  -----  -----  -----  -----  -----  ----  -----  ---
   nets    3,103  1,333  693  1,095  1,118  1,294  1,621  4,478     0      0    0

No signal buffer drives more than 8 pins, the constraints' fanout limit. Of the 4,952 source nets with a buffer
tree, the ten of highest fanout are:

::

   net                                                                    driver  fanout  buffers  buf_1  buf_2  buf_4  buf_8  buf_16  dlygate4sd3_1  depth
   -----------------------  ----------------------------------------------------  ------  -------  -----  -----  -----  -----  ------  -------------  -----
   scan_en                                                          port scan_en  10,627    1,894  1,836     24      5     29       0              1     16
   rst_path_core_n                                       _233921_ (sg13g2_inv_1)   2,528      434    398     20      5     10       1              0      7
   _012391_                                            _213402_ (sg13g2_nand3_1)   1,095      177    177      0      0      0       0              0     12
   _012406_                                             _213417_ (sg13g2_nor2_1)   1,051      180    175      5      0      0       0              0      9
   _046192_                                              _126558_ (sg13g2_inv_1)     851      145    127     10      4      4       0              0      9
   _046190_                                            _126556_ (sg13g2_nand2_1)     688      116    112      1      2      1       0              0     10
   u_span_fill.read_ptr[2]  u_span_fill.read_ptr[2]$_DFF_PN0_ (sg13g2_sdfrbpq_1)     555       92     92      0      0      0       0              0     10
   _058712_                                              _139630_ (sg13g2_inv_1)     524       87     85      1      0      1       0              0      7
   u_run_cut.rd_ptr[2]          u_run_cut.rd_ptr[2]$_DFF_PN0_ (sg13g2_sdfrbpq_1)     469       76     73      3      0      0       0              0     14
   _042383_                                              _122666_ (sg13g2_inv_8)     460       74     73      1      0      0       0              0      8

The scan enable's tree alone holds 1,894 buffers (1,836 of them buf_1) in 16 levels, behind a hold delay cell at
the port. clk_core's path reset (rst_path_core_n, asserted by either reset) has 434. No tie cell drives a buffer,
and each of the 1,459 ties drives its pins directly.

Not run or not checked
----------------------

- The placed database has no tree, so its clocks are ideal and no insertion delay or tree power is given.
- Power was read at the slow corner with OpenSTA's default activity, not at typical with the workload's.
- A leaf's diameter is the half perimeter of its loads' cell centres, which need not be the builder's measure.
- The ECO databases were not measured.
