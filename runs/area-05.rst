area-05: split long leaves, sizing-only closure, and the base closed at 47.78%
==============================================================================

Area-05 took the head's RTL through the back end with the fixes of area-04 (commit e5155bf), in the build folder
of area-04, whose placement stages it reused by content. The tree stage keeps the builder's leaf buffers where the
builder put them, splits every register leaf net over 300 um into groups with buffers of their own, and sizes a
leaf buf_4 only within 200 um and buf_8 only within 300 um. The closure rounds repair setup by sizing only.
Two more faults showed in the trim stage and were fixed in the run (commits 6fcb2f3 and c8709bb, below). All
stages ran on 12 threads, cores 3 to 14.

Stages
------

=================  =======  ===========  ==========  ===========  =================================================
stage              minutes  setup (ns)   TNS (ns)    hold (ns)    note
=================  =======  ===========  ==========  ===========  =================================================
cts                11       -0.301       -0.615      -0.059       569 group buffers on 229 leaf nets; skew 1.018 ns at slow
groute             13       -0.468       -174.4      -0.037
droute             17       -1.087       -57.1       -0.269       extracted by the repair stage
repair             32       -1.065       -50.0       +0.009       418 endpoints failing, all in run_label
close, round 1     26       -0.157       -0.184      +0.010       90 long nets buffered
close, round 2              -0.136       -0.192      +0.009       19 long nets buffered
close, round 3              -0.027       -0.044      +0.010       kept
trim               13       -0.112       -1.022      +0.010       not kept (closure database kept)
fix, round 1       17       +0.034       0           +0.010       5 nets mended
fix, round 2                +0.052       0           +0.010       3 nets mended, kept
final              1                                              fill and GDS
=================  =======  ===========  ==========  ===========  =================================================

Setup at slow, hold at fast, on the flow's extraction with sign-off's rules. Register clock slew was 0.137 ns at
slow in every closure round, against 0.491 ns in area-04, and no leaf needed a buffer in closure. The tree stage
sized 1,589 leaves from buf_16 to buf_4, 383 from buf_16 to buf_8, and its 569 group buffers to buf_4.

The worst path after the repair stage was run_label's fresh[0] to eq_wr_data[7], whose last gate, an
sg13g2_a22oi_1, drove 0.146 pF to the equivalence memory's write register with 1.88 ns of slew; the closure's long
net buffers took it. The paths left after that are the labeler's fresh-label loop (fresh to fresh through
label_lowest): -0.337 ns after repair, with 0.40 ns of clock skew against it between two branches of the free
tree, and -0.027 ns after closure.

Trim
----

The trim stage's setup repair stopped on its first rebuffering with RSZ-0074 (a global route that reached one of two
pins of run_label's fresh[0]), in a session that had not routed yet. It now sizes only (commit 6fcb2f3). Sizing with
its setup margin of 0.2 ns then took the closure database from -0.027 to -0.112 ns on the extracted wires, so the
stage now keeps its round only where the extracted setup slack is better and hold passes (commit c8709bb). Here it
kept the closure database, and the fix stage took that to +0.052 ns in two rounds.

Area
----

.. image:: area-05-units.png

Area-05's final database by unit (``make units``, scripts/units_picture.py), the clock tree in grey.


``make area`` on the final database against route-12's fix database (runs/area-route-12.rst) and against the
head's placement with route-12's tree at global route (area-01):

==================================  ====================  ====================  ====================
class                               route-12 fix          route-12's tree at    area-05 final
                                                          groute, head RTL
==================================  ====================  ====================  ====================
scan flops                          10,556 / 670,637      10,789 / 685,295      10,789 / 685,362
clock tree buffers and inverters    4,238 / 162,846       4,354 / 168,824       4,581 / 102,348
clock gates                         134 / 4,133           132 / 4,072           132 / 4,072
hold delay cells                    2,349 / 38,358        1,758 / 28,707        1,513 / 24,707
signal buffers                      14,735 / 147,884      14,038 / 138,390      14,176 / 143,893
inverters                           6,965 / 48,624        6,726 / 43,087        6,726 / 43,134
ties                                1,459 / 10,589        1,496 / 10,857        1,496 / 10,857
logic                               49,023 / 448,106      50,318 / 472,060      50,318 / 472,243
standard cells                      89,459 / 1,531,178    89,611 / 1,551,292    89,731 / 1,486,616
with macros and the ECO allowance   48.59%                48.95%                47.78%
==================================  ====================  ====================  ====================

clk_core's tree holds 2,276 leaves (1,944 buf_4, 313 buf_8, 19 buf_16) and 1,040 inner buffers (996 buf_16),
90,435 um2 with the builder's dummy loads. A leaf drives 4.23 registers on average; the split gave 289 leaves of
one register behind a gate. The goal of 47.5% or less is missed by 0.28 points; the specification's 48% holds
with 0.22 points (about 12,000 um2) to spare before the ECOs.

Sign-off
--------

``make signoff`` in the same build folder (commit c8709bb, every stage of the base reused) ran the whole sign-off
run of the base with ``--record`` on cores 8 to 14 beside both ECO rounds. It ended in 39 minutes::

   PASS  slack        39 of 39 items passed, 657 s
   PASS  clocks       16 of 16 items passed, 846 s
   PASS  lvs          13 of 13 items passed, 1677 s
   PASS  drc          3 of 3 items passed, 1826 s
   SIGNOFF PASS ace: 30 passed; not applicable: frozen, rebuilt, levels, record

==========================================  ===============  ===============
figure (sign-off)                           route-12         area-05
==========================================  ===============  ===============
setup slack at slow                         +0.009 ns        +0.052 ns
hold slack at fast                          +0.027 ns        +0.010 ns
port skew, clk_core at slow                 0.403 ns         0.367 ns
clock slew at typical                       87.6 ps          84.6 ps
power at the workload                       48.87 mW         44.35 mW
cell area                                   1,532,234 um2    1,487,600 um2
static IR drop, VDD                         0.10%            0.14%
==========================================  ===============  ===============

The power figure is sign-off's, at typical with the bench's activity between 9,300 and 291,311 ns. Hold at
sign-off equals the flow's +0.010 ns, the routed hold margin, with nothing to spare.

Both ECOs were taken on this base by the ECO stages and signed off in the same make signoff:

===========================  ===================================  ===================================
figure                       ECO 1                                ECO 2
===========================  ===================================  ===================================
ECO count                    83 added, 49 removed, 0 resized,     79 added, 9 removed, 0 resized,
                             0 moved of 89,920                    0 moved of 89,920
legalization                 6.1 um at most
setup, hold (sign-off)       +0.052 ns, +0.007 ns                 +0.052 ns, +0.009 ns
power at the workload        44.36 mW                             44.37 mW
cell area                    1,487,930 um2                        1,489,390 um2
scan shift check             passes, 32 chains                    passes, 32 chains
verdict                      SIGNOFF PASS, 30 passed              SIGNOFF PASS, 30 passed
===========================  ===================================  ===================================

With both ECOs applied the cells take 1,489,720 um2 by sign-off's count (the base's 1,487,600 and the two ECOs'
330 and 1,790 um2), 47.66% of the core with the macros. ``make eco-readiness`` on the final database with
sign-off's parasitics::

   PASS compare slack 0.430 ns at slow with 5% OCV, u_edge_step.g_lane[1].queue_entry[0][2]$_DFF_P_/Q to u_xsort.slot[187]$_DFF_P_/D, limit 0.300 ns
   PASS sorter density 57.6% in the bin at 2072.4 1691.6 um, limit 60.0%
   PASS utilization 47.78% with both ECOs (cells 1487596, 500 instances 8273, macros 1147235 um2, core 5532294 um2), limit 48.0%
   ECO READINESS PASSED

The recorded figures of the three runs are in runs/signoff.csv.

make signoff
------------

This make signoff ran with every base stage reused and took 117 minutes, with the new order of sign-off runs:

=====================================  ============  =====
step                                   cores         start and end
=====================================  ============  =====
proof, power-up                        0-2           12:49 to 12:51
base sign-off run                      8-14          12:50 to 13:28
ECO 2 round, ECO 1 round               4-7, 0-3      12:50 to 13:48, 13:55
ECO 2 sign-off run                     8-14          13:48 to 14:25
ECO 1 sign-off run                     0-7           13:55 to 14:33
the base's own checks, ECO views       0-6, 3-14     14:33 to 14:46
=====================================  ============  =====

Memory peaked at 44.4 GB of 47 GB (3.9 GB available) with both ECO sign-off runs in their layout checks, each
with a 12 GB sign-off process and two or three KLayout and Magic runs of 1.5 to 2.7 GB beside it.

Every step passed except the four-state check of the synthesized netlist (xcheck-synth). The base's own checks ran
with FLOW_CPUS=0-6, and the placement stages kept taskset inside the command that a stage hashes, so synthesis
and placement ran again for them, two synthesis runs at once in one folder, and one failed. Taskset now stands ahead
of the stage script (commit 758576a). ``make xcheck-synth`` on that commit then passed (XCHECK PASS), and the
floorplan check passed on the placement that was run again.

With the base's stage times above (about 140 minutes from synthesis to GDS), a make signoff from an empty build
folder should take about 260 minutes on this flow.

Not done here
-------------

- The run reused area-04's placement stages, so it is not a rebuild from an empty build folder, and its make
  signoff failed on one step.
- ``make area`` was not run on the ECO databases.
- The inner tree nets that the 400 um trunk spacing leaves long (up to 1,525 um with 0.36 ns at slow at their
  loads in area-02) were not changed; only register clock pins are judged.
