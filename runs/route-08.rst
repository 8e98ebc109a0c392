route-08: head-entry RTL, buffered ports, shared ties and the new back end
=========================================================================

Route-08 ran the flow from synthesis on 8 threads (cores 0 to 7): the run_label head-entry change (d131f72), port
and SRAM output buffers at placement, shared tie cells, the tree stage with gates beside their registers, leaf
buffers and the free/gated balance, and the repair stage with extraction apart (commits 0c96f12 to 6b81b5f). It
reached the end of the repair stage. Its first attempt stopped in the tree stage, because the SRAM input repair
had buffered an SRAM clock pin (0c96f12 keeps clock pins out of it).

Stages
------

=========================================  ==========  ==========  ==========  =============
point                                      WNS (ns)    TNS (ns)    hold (ns)   cells (um2)
=========================================  ==========  ==========  ==========  =============
detailed placement, ideal clocks           -0.003      -0.004                  1,245,465
after the tree, before repair              -2.778      -33.9       -0.400
after the tree's repair                    -0.111      -0.3        +0.001
global route, before repair                -1.839      -771.9      -0.539
global route, after repair                 -0.255      -23.0       -0.006
detailed route, extracted (round 1)        -0.749      -32.1       -0.209      1,455,638
round 2, extracted                         -0.547                  -0.056
round 3, extracted                         -0.580                  +0.030
=========================================  ==========  ==========  ==========  =============

The resize stage let 10,295 tie cells go down to 1,469, and buffered 17 SRAM inputs. Detailed routing left 18
antenna nets, and one round of diodes cleared them. Routed, the cells fill 47.1% of the core (47.2% with the ECO
allowance), against route-06's 48.1%.

Repair stage
------------

No wire read back with a jog. The first round resized 56 cells, swapped 64 pins and inserted 10 buffers and 395
hold buffers, and the route of its 1,000 changed nets met no DRT-1010, so extraction apart cured route-07's stop.
The patch count rose from 59,454 to 59,674. The resizer read -0.082 ns at the end of the first round, but the
extraction after the route read -0.547 ns: it had timed the changed nets by wire load models (EST-0027). The stage
now estimates them from their global routes (7225bcb).

Every one of the 25 failing endpoints at round 2 started at run_label's hist_loser[0]:

::

   _226448_/GATE                            -0.547   from u_run_label.hist_loser[0][1]$_DFF_P_/Q
   u_run_label.close_row[2]$_DFF_PN0_/D     -0.456
   u_run_label.close_label[3]$_DFF_PN0_/D   -0.422

That is run_label's early close, about 40 cells deep, and 9a86621 predecodes the union history so that
hist_loser no longer reaches the close registers.

Clock tree
----------

::

   clock     corner   sinks   min ns  mean ns   max ns  skew ns    sram pins  sram off ns  sram spread
   clk_core  slow     9395    3.451    3.940    5.047    1.595           15       -0.688        0.671

The latest registers were those of blob_match's feature gate, which drove 0.19 pF to its subtree with 1.2 ns of
slew and 0.9 ns of delay:

::

   0.194    1.223    0.887   12.278 ^ u_blob_match.u_feature_gate.u_cell/GCLK (sg13g2_slgcp_1)

The tree stage now puts a buffer beside every clock gate whose output net spans more than 40 um (9 of them on
route-08's placement).

Not run
-------

The repair stage's database was removed when the stage was started again under a changed input list, so route-08
has no final database, GDS or sign-off run. Route-09 takes all of its fixes.
