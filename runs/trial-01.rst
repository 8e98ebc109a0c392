Run trial-01: the mended head from synthesis to GDS, timed by sign-off
======================================================================

Trial-01 took the head's RTL with the four port mends, the group FIFO's tail register and the lowest fresh label in
registers (commit 648b9c0, the RTL of faults-01) through every flow stage to GDS in the frozen outline, with the
flow of that commit: placement stages on 8 threads on cores 7 to 14, the back end on 12 threads on cores 3 and 6 to
14. It was a trial, not make signoff: the build folder was not empty, no ECO was taken, and only sign-off's timing
and placement checks ran on its final database (``signoff run signoff/ace.toml --only timing,placement``), once
after the flow of 648b9c0 and once after its fix stage was run again with the change below. A first
start on ed743a4's RTL, without the fresh-label registers (trial-01a), was stopped after global routing.

Stages
------

======================  =========================  ===========================  ==================================
stage                   trial-01a (ed743a4 RTL)    trial-01 (648b9c0 RTL)       area-06, release 1.1
======================  =========================  ===========================  ==================================
detail placement        -0.014 ns, 2,514,514 um2   +0.002 ns, 2,463,515 um2     -0.043 ns, 2,491,377 um2
tree, after repair      -0.239 ns, TNS -0.26 ns    -0.157 ns, TNS -0.68 ns      -0.301 ns
global route            -0.321 ns, TNS -50.1 ns    -0.434 ns, TNS -61.6 ns      -0.468 ns
                        2,638,788 um2              2,585,513 um2, no overflow
repair (extracted)      not run                    -0.794 ns at its start,
                                                   -0.225 ns after round 1
closure                 not run                    +0.018 ns after round 4
trim                    not run                    -0.075 ns, not kept
fix                     not run                    +0.035 ns (round 1 kept),
                                                   +0.053 ns run again
final                   not run                    2,592,321 um2
======================  =========================  ===========================  ==================================

Areas are the flow's design area, macros included (1,147,235 um2). The fresh-label registers took 51,000 um2 off the
placed design. Detailed routing ended with no violation.

Sign-off's timing on the final database
---------------------------------------

::

   PASS  placement    3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   OPEN  slack        36 of 39 items passed
     fail hold/func/fast_1p32V_m40C: -0.002641 ns, u_run_label.close_row[6]$_DFF_PN0_/Q to
          u_run_label.stored_mark[223]$_DFFE_PN_/SCD; 1 of 22844 endpoints miss
     fail recovery/shift/slow_1p08V_125C: -0.44088 ns, rst_core_n to u_run_label.lost_old[29]$_DFF_PN0_/RESET_B;
          13 of 2657 endpoints miss, by 4.94 ns in all
     fail hold/shift/fast_1p32V_m40C: -0.002644 ns, the same endpoint as in func
   PASS  corners, constrained, clocks, exceptions, sdc

===========================================  ==================  ==================
figure                                        trial-01            area-06
===========================================  ==================  ==================
setup, func, slow                             +0.035 ns           +0.052 ns
hold, func, fast                              -0.003 ns           +0.010 ns
recovery, shift, slow                         -0.441 ns           met
port skew, clk_core                           0.464 ns            0.367 ns
clock slew                                    81.1 ps             84.6 ps
standard cells                                87,320, 1,445,086   89,911, 1,487,596
                                              um2                 um2
utilization (sign-off)                        46.86%              47.63%
===========================================  ==================  ==================

The head met setup at 115 MHz in the functional mode at slow, and missed twice:

- Recovery in the shift mode. In shift mode test_mode hands rst_core_n past ``rst_sync`` to every flop, and the
  shift constraints bound the port to each reset pin by 8.0 ns. The worst path ran through the bypass gates at
  2.1 ns and then through a chain of ten ``sg13g2_buf_1`` that the placement's electrical repair built for the
  reset net's fanout, each driving six to eight loads, and reached run_label's flops at 8.11 ns. The flow never
  timed this path, because its constraints hold test_mode at 0, so no stage repaired it. Area-06's tree of the same
  net met the bound without being timed.
- Hold at fast by 2.6 ps at one scan data input of run_label, inside the flow's own reading (-0.003 ns).

Fix stage again
---------------

The fix stage (36720d2) now also times the reset ports with test_mode at 1 in each round and makes the buf_1 and
buf_2 drivers on those paths buf_4, and puts a delay cell in front of each hold miss left at fast. It was run again
on trial-01's trim database, followed by the final stage, and sign-off's timing and placement checks ran again::

   Round 1, 16 nets mended, 22 rerouted: setup 0.034 ns at slow (TNS 0.000 ns), 3.274 ns at fast; hold 0.062 ns
     at slow, 0.011 ns at fast
   Round 1: reset ports with test_mode at 1: 0.325 ns at slow
   Round 2, 6 nets mended, 12 rerouted: setup 0.053 ns at slow (TNS 0.000 ns), 3.274 ns at fast; hold 0.062 ns
     at slow, 0.011 ns at fast
   Kept: build/flow_back/fix/round_2.odb

   PASS  placement, parasitics, electrical, corners, constrained, exceptions, clocks, sdc
   slack: 39 of 40 items passed; the one left is signoff/pending's row ace*:slack, under which nothing failed

===========================================  ====================  ==================
figure (sign-off)                             trial-01, fix again   area-06
===========================================  ====================  ==================
setup, func, slow                             +0.053 ns             +0.052 ns
hold, func, fast                              +0.011 ns             +0.010 ns
recovery, shift, slow                         +0.325 ns             met
port skew, clk_core                           0.464 ns              0.367 ns
standard cells                                87,327, 1,445,273     89,911, 1,487,596
                                              um2                   um2
utilization                                   46.86%                47.63%
===========================================  ====================  ==================

Every slack of sign-off's timing check is met on this database. It is still a trial: make signoff from an empty
build folder, the ECOs, the layout and deck checks (DRC, LVS, antennas, IR drop) and the function checks on the
netlists were not run on it.

Utilization with both ECOs was not measured here (no ECO was taken). The ECOs of release 1.1 added 337 and 1,794 um2,
so the base's 46.86% leaves about 1.1 points under the specification's 48%.

.. image:: trial-01.png

*Routing layers of the final GDS (make flow-final-picture's script).*

.. image:: trial-01-units.png

*Standard cells by unit on the final database (make units). The clock tree holds 85,491 um2, run_label 401,503,
span_fill 192,218, run_cut 184,804 and the group FIFO 75,123.*
