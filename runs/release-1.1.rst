Release 1.1: make signoff from an empty build folder (area-06, eco1-06, eco2-05) and the release runs
=====================================================================================================

Area-06 was ``make signoff`` on commit 4f66e7e in a fresh clone with an empty build folder, started at 15:15 with
nothing else on the machine. It rebuilt the base from synthesis to GDS on the RTL at the head (the labeler change
of labeler-01 and span_fill's reset of reset-01), ran the base's whole sign-off run, took both ECOs on the base's
final database (eco1-06 and eco2-05) with their own whole sign-off runs, and ran every project script. It ended at
20:05 with exit 0, after 290 minutes. The last lines of its log::

   signoff-base: exit 0
   signoff-eco1: exit 0
   signoff-eco1-round: exit 0
   signoff-eco2-round: exit 0

and the verdicts and check results in it::

   SIGNOFF PASS ace: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS ace_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ace_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   PROOF PASS
   POWER UP PASS latency-first3_rank-1 (and -2, -3), labels-label_pool-1 (and -2, -3)
   SCAN CHECK PASSED (base, ECO 1, ECO 2), and the cut chain of scan-check-bad failing on chain 5
   XCHECK PASS (RTL and synthesized netlist)
   FLOORPLAN CHECK PASSED
   ECO COUNT PASSED (ECO 1, ECO 2)
   ECO READINESS PASSED, and ECO READINESS FAILED: 1 on the failing case's 5% density limit
   VIEWS CHECK PASSED (base, ECO 1, ECO 2), and VIEWS CHECK FAILED: 12 on the failing case's fast model

The IR feed points of signoff/ace.sources.toml equalled those written from the final database (make
power-sources-check). "Record" is not applicable in these runs because make signoff writes the record
(``--record``) rather than comparing with it; the three runs left runs/signoff.csv unchanged.

Every database of the base that was compared has the checksum of area-05's: the detail placement, cts, repair,
closure, trim and final databases, and both ECOs' final databases. Area-06 is therefore area-05 rebuilt from
nothing, and area-05's stage figures and tables (runs/area-05.rst) hold for it. The base's GDS differs from
area-05's in 2,964 bytes, every one of them inside the date fields of the library's and the 493 structures'
BGNLIB and BGNSTR records (read by a short Python walk over the GDS records, not kept).

Steps and times
---------------

Start and end of each step are its log's creation and last write; make's own log has no times.

==============================================  ======================  ===============  =======
step                                            cores                   start to end     minutes
==============================================  ======================  ===============  =======
proof and power-up runs                         0-2                     15:15 to 15:16   1
synthesis to detail placement                   7-14, 8 threads         15:15 to 15:25   10
tree (cts)                                      3-14, 12 threads        15:25 to 15:39   13
global route                                    3-14                    15:39 to 15:53   14
detailed route                                  3-14                    15:53 to 16:09   16
repair                                          3-14                    16:09 to 16:46   37
closure, three rounds                           3-14                    16:46 to 17:20   33
trim (not kept)                                 3-14                    17:20 to 17:31   11
fix, two rounds                                 3-14                    17:31 to 17:48   17
final (fill, GDS)                               3-14                    17:48 to 17:49   1
base sign-off run                               8-14                    17:49 to 18:26   37
ECO 1 round (to GDS, scan check and count)      0-3, 4 threads          17:49 to 19:11   82
ECO 2 round                                     4-7, 4 threads          17:49 to 18:59   70
ECO 2 sign-off run                              8-14                    18:59 to 19:42   43
ECO 2 views                                     3-14                    19:42 to 19:48   6
ECO 1 sign-off run                              0-7                     19:11 to 19:54   43
the base's own checks and views, ECO 1 views    0-6, 3-14               19:54 to 20:05   11
==============================================  ======================  ===============  =======

Synthesis to GDS took 154 minutes, and the sign-off runs, ECO rounds and checks after it 137. Release 1.0's
make signoff from an empty build folder took 408 minutes (commit bea57f2), against the bound of 300 set for this
release. ECO 1's round took 82 minutes, 36 of them in its repair stage (ECO 2's: 22), and ECO 1's sign-off run
waits for it, so it sets the end. Memory, sampled every 30 s over the project's processes, peaked at 44.1 GB of
47 GB (3.8 GB available) at 19:29, with both ECO sign-off runs in their layout checks.

Sign-off
--------

=====================================  ===================  ===================  ===================  ===================
figure (sign-off)                      route-12             area-06              eco1-06              eco2-05
                                       (release 1.0)        (base)               (ECO 1)              (ECO 2)
=====================================  ===================  ===================  ===================  ===================
verdict                                PASS, 30             PASS, 30             PASS, 30             PASS, 30
setup slack at slow                    +0.009 ns            +0.052 ns            +0.052 ns            +0.052 ns
hold slack at fast                     +0.027 ns            +0.010 ns            +0.007 ns            +0.009 ns
port skew, clk_core at slow            0.403 ns             0.367 ns             0.367 ns             0.367 ns
clock slew at typical                  87.6 ps              84.6 ps              84.6 ps              84.6 ps
power at the workload                  48.87 mW             44.35 mW             44.36 mW             44.37 mW
of it in the clock network             not recorded         20.31 mW             20.31 mW             20.32 mW
static IR drop, VDD                    0.10%                0.14% (1.7 mV)       0.14%                0.14%
placed cells                           89,653               89,911               89,945               89,981
cell area                              1,532,234 um2        1,487,596 um2        1,487,933 um2        1,489,390 um2
utilization (sign-off)                 48.43%               47.63%               47.63%               47.66%
ECO goals (added, resized, moved)                                                76, 0, 0             74, 0, 0
=====================================  ===================  ===================  ===================  ===================

Power is sign-off's, at typical with the bench's activity between 9,300 and 291,311 ns, the same window in
every run. Gate simulation passed its 24 items in each run: the bench's 12 runs on the synthesized and on the final
netlist, each from four power-up fills (seeds 1 to 3 and ones). The labeler's cases (label_pool to frame_drop,
pads_close and pads_spaced among them, and the wide-run and first3_rank cases) run inside the labels and latency
runs, so they passed as gate simulation too, with no finding. ECO 1's round counted 83 instances added, 49 removed, 0 resized and 0 moved of 89,920, with 155 nets
rerouted; ECO 2's 79 added, 9 removed, 0 resized and 0 moved, with 128 nets rerouted (scripts/eco_count.py).
The round's count leaves out fill cells but counts antenna diodes, and sign-off's goal counts neither: ECO 1's 83
are sign-off's 76 cells and 7 antenna diodes (sg13g2_antennanp), ECO 2's 79 are its 74 and 5 diodes, read from
the added instances that each round lists.

``make eco-readiness`` on the base's final database with sign-off's parasitics::

   PASS compare slack 0.430 ns at slow with 5% OCV, u_edge_step.g_lane[1].queue_entry[0][2]$_DFF_P_/Q to u_xsort.slot[187]$_DFF_P_/D, limit 0.300 ns
   PASS sorter density 57.6% in the bin at 2072.4 1691.6 um, limit 60.0%
   PASS utilization 47.78% with both ECOs (cells 1487596, 500 instances 8273, macros 1147235 um2, core 5532294 um2), limit 48.0%
   ECO READINESS PASSED

With both ECOs applied the cells take 1,489,728 um2 by sign-off's count (the base's 1,487,596 and the two ECOs'
337 and 1,794 um2), 47.66% of the core with the macros.

Area by class
-------------

``make area`` on the three final databases of this make signoff, against route-12's fix database (runs/area-route-12.rst,
whose final database gave the same figures in every class). Cells and um2; fill and antenna cells and the macros
are outside the standard-cell total:

==================================  ====================  ====================  ====================  ====================
class                               route-12 fix          area-06               eco1-06               eco2-05
==================================  ====================  ====================  ====================  ====================
scan flops                          10,556 / 670,637      10,789 / 685,362      10,789 / 685,362      10,810 / 686,696
clock tree buffers and inverters    4,238 / 162,846       4,581 / 102,348       4,581 / 102,348       4,581 / 102,348
clock gates                         134 / 4,133           132 / 4,072           132 / 4,072           132 / 4,072
hold delay cells                    2,349 / 38,358        1,513 / 24,707        1,513 / 24,707        1,516 / 24,756
signal buffers                      14,735 / 147,884      14,176 / 143,893      14,201 / 144,183      14,191 / 144,002
inverters                           6,965 / 48,624        6,726 / 43,134        6,728 / 43,145        6,730 / 43,157
ties                                1,459 / 10,589        1,496 / 10,857        1,496 / 10,857        1,499 / 10,879
logic                               49,023 / 448,106      50,318 / 472,243      50,318 / 472,241      50,337 / 472,473
standard cells                      89,459 / 1,531,178    89,731 / 1,486,616    89,758 / 1,486,915    89,796 / 1,488,383
with macros                         48.41%                47.61%                47.61%                47.64%
with macros and the ECO allowance   48.59%                47.78%
==================================  ====================  ====================  ====================  ====================

Against route-12 the standard cells fell by 44,562 um2 (2.9%). The clock tree gave 60,498 um2, the hold delay
cells 13,651, the signal buffers 3,991 and the inverters 5,490; the RTL at the head brought 233 more scan flops
(14,725 um2), 1,295 more logic cells (24,137 um2) and 37 more ties (268 um2). The ECO allowance (500 instances at
the mean cell area, 8,273 um2) is counted on the bases only.

.. image:: area-06-units.png

Area-06's final database by unit (``make units``, scripts/units_picture.py), the clock tree in grey.

Clock tree of clk_core
----------------------

From the same make area runs, on route-12's fix database and area-06's final one. Insertion delay and power are at
the slow corner on sign-off's extraction with OpenSTA's default activity, not the workload's.

=====================================  ==================  ==================
figure                                 route-12            area-06
=====================================  ==================  ==================
registers, SRAM clock pins             9,395, 15           9,628, 15
clock gates                            117                 115
leaf buffers                           2,000               2,276
  of them buf_4, buf_8, buf_16         0, 183, 1,817       1,944, 313, 19
inner buffers                          1,066               1,040
  of them buf_8, buf_16                10, 1,056           44, 996
dummy loads                            648                 704
tree area (um2, gates apart)           141,071             90,435
registers per leaf                     4.69                4.23
buffers from port to register          14 to 25, mean 21   11 to 24, mean 20.4
insertion at slow, min (ns)            3.087               2.850
insertion at slow, mean (ns)           3.582               3.536
insertion at slow, max (ns)            4.123               4.359
switching power at slow (mW)           11.59               10.64
internal power at slow (mW)            19.98               12.69
=====================================  ==================  ==================

Leaf and inner buffers by fanout (dummy loads included):

=====================  =====  =====  ====  =====  =====  ====  ====  =====  ===
fanout                 1      2      3     4      5      6     7     8      >8
=====================  =====  =====  ====  =====  =====  ====  ====  =====  ===
leaves, route-12       109    48     25    812    414    117   68    407    0
leaves, area-06        343    157    47    746    371    93    84    435    0
inner, route-12        157    478    59    260    21     9     57    25     0
inner, area-06         137    380    87    273    41     12    9     101    0
=====================  =====  =====  ====  =====  =====  ====  ====  =====  ===

clk_pix's tree fell from 21,775 um2 (279 buf_16 leaves, 195 buf_16 inner buffers) to 11,913 um2 (214 buf_4, 85
buf_8 and 4 buf_16 leaves; 124 buf_16 and 14 buf_8 inner buffers), and its clock power at slow from 1.00 to 0.74
mW. The clk_core tree's area fell by 36% and its internal power by 36%, while the spread of its register arrivals at
slow grew from 1.04 to 1.51 ns (the cause was not looked into), and its mean insertion delay is still over 40% of
the period. Port skew at sign-off is lower (0.367 against 0.403 ns).
The SRAM clock pins arrive 0.767 ns before the register mean at slow (0.572 to 0.930 ns by pin, 8 of 15 pins under
0.76 ns; flow's clock report of the closure stage), against the plan's 0.8 ns. Setup and hold at every macro pin
pass at sign-off.

Release runs
------------

``make release`` ran in the same clone at commit d55c267, which differs from 4f66e7e only in signoff/pending (the
eco_readiness row taken out, since the check now passes). Each run had every core to itself (``-j 14``, cores 0 to
14) and compared its main figures with those that the make signoff had recorded in runs/signoff.csv.

==================  ===============  ===============  ======================================================================
configuration       database         start to end     verdict
==================  ===============  ===============  ======================================================================
signoff/ace.toml    area-06          20:06 to 20:39   SIGNOFF PASS ace: 31 passed; not applicable: frozen, rebuilt, levels
ace_eco1.toml       eco1-06          20:39 to 21:13   SIGNOFF PASS ace_eco1: 31 passed; not applicable: rebuilt, levels, faults
ace_eco2.toml       eco2-05          21:13 to 21:46   SIGNOFF PASS ace_eco2: 31 passed; not applicable: rebuilt, levels, faults
==================  ===============  ===============  ======================================================================

Base (area-06), the last groups to end::

   PASS  rtl          6 of 6 items passed, 1382 s
   PASS  lvs          13 of 13 items passed, 1643 s
   PASS  drc          3 of 3 items passed, 1936 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 68 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ace: 31 passed; not applicable: frozen, rebuilt, levels

ECO 1 (eco1-06)::

   PASS  rtl          6 of 6 items passed, 1408 s
   PASS  lvs          13 of 13 items passed, 1701 s
   PASS  drc          3 of 3 items passed, 1995 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ace_eco1: 31 passed; not applicable: rebuilt, levels, faults

ECO 2 (eco2-05)::

   PASS  rtl          6 of 6 items passed, 1358 s
   PASS  lvs          13 of 13 items passed, 1658 s
   PASS  drc          3 of 3 items passed, 1977 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ace_eco2: 31 passed; not applicable: rebuilt, levels, faults

The three release runs took 100 minutes one after the other, each bound by its DRC (about 33 minutes).

Notes that the release runs print, and what they leave out:

- The kit's extra DRC rules were not run ("this is a release of over 10,000 cells"), and density was not checked.
- The kit's SRAM macros are black boxes in DRC and LVS.
- The rtl check compares only with scan_en = 0 and leaves the 32 scan outputs uncompared; the shift mode is checked
  by the project's scan shift check in make signoff.
- IR drop is static, with ideal supplies at the 490 points per net of signoff/ace.sources.toml.
- rst_core_n is listed as a crossing with a reason and not verified; both resets are timed by set_max_delay alone.
- Power activity comes from a run without cell delays, so glitch power is left out.
- Six mutants survive the bench, the same six as in reset-01 (survivors 2, 19, 21 and 22 of the whole draw, 100 and
  104 of the control draw).

Not done or not met here
------------------------

- The throughput for openings closer than 16 pixels in consecutive rows stays missed (signoff/pending,
  openings_pitch), so by the specification's terms the release is not signed off in full.
- The kit's extra DRC rules and its density rules were not run; the SRAM macros are black boxes in DRC and LVS.
- Hold at sign-off is the routed hold margin, +0.007 to +0.010 ns, with nothing to spare.
- Utilization with the ECO allowance, 47.78%, meets the specification's 48% and is 0.28 points over the 47.5% that
  the area recovery planned for.
- Inner clock nets left long by the 400 um trunk spacing were not changed; the tree's insertion spread grew.
- The run's logs, databases and GDS are not kept in the repository.
