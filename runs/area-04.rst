area-04: make signoff from an empty build folder with the leaf move, stopped in closure
========================================================================================

Area-04 was ``make signoff`` on commit b43da36 in a fresh clone with an empty build folder, started at 08:31 with
nothing else on the machine. It was stopped after 98 minutes, in the closure stage's second round, once the first
round had shown that the base could not close. The clock tree stage wrote the same database as area-03 (equal
checksums), with 735 leaf buffers moved beside their registers.

Steps and times
---------------

=========================================  ==========  ==========================================================
step                                       minutes     result
=========================================  ==========  ==========================================================
proof and power-up (cores 0 to 2)          1           PROOF PASS; POWER UP PASS at seeds 1 to 3 of both runs
synthesis to detail placement (8 threads)  8.5
tree and global route (12 threads)         18          global route -0.438 ns, TNS -113.8 ns, hold -0.131 ns
detailed route                             15          extracted -0.834 ns, TNS -84.0 ns, hold -0.218 ns
repair (two rounds)                        33.5        -0.616 ns, TNS -5.47 ns, hold +0.010 ns
closure, round 1                           22          -1.417 ns; stopped in round 2
=========================================  ==========  ==========================================================

The repair stage took 33.5 minutes, against 41 in area-02, and ended with five endpoints failing, all in
run_label. Its worst path (fresh[130] to eq_wr_data[7], -0.616 ns) ends in an sg13g2_a22oi_1 that drives
0.130 pF with 1.685 ns of slew (1.313 ns of delay); without that wire the path would pass.

``make area`` on the repair stage's database (standard cells 89,178 of 1,469,733 um2, clk_core's and clk_pix's
trees 4,101 buffers and inverters of 88,706 um2, hold delay cells 1,546 of 25,246 um2): 47.47% with the macros
and the ECO allowance. ``make eco-readiness`` on the same database (its own extraction) passed: compare slack
0.745 ns at slow, 57.4% in the densest 50 um bin that holds comparator cells (116 such bins; the sorter box's
densest bin, 69.0%, holds none and is not judged), 47.47% with both ECOs.

Register clock slew after routing
---------------------------------

The repair stage's clock report gave clk_core a spread of 1.515 ns at slow (2.749 to 4.264 ns) and 81 register
clock pins over 0.15 ns at slow, up to 0.491 ns, the slew bound of the closure stage (150 ps at typical is about
0.18 ns at slow). Every leaf buffer of the repair stages of area-02 (no move) and area-04 (move), by size and by the
span of its net with the driver, with the worst register clock slew at slow on sign-off's extraction:

=============  =========  ========================  ========================
leaf buffer    span (um)  area-02: leaves, max ns   area-04: leaves, max ns
=============  =========  ========================  ========================
sg13g2_buf_4   to 200     1,685, 0.126              1,792, 0.123
sg13g2_buf_4   200-300    264, 0.174 (54 > 0.12)    245, 0.165 (50 > 0.12)
sg13g2_buf_8   200-300    115, 0.100                57, 0.091
sg13g2_buf_8   over 300   152, 0.474 (27 > 0.15)    124, 0.491 (21 > 0.15)
sg13g2_buf_16  over 300   13, 0.269 (2 > 0.15)      8, 0.171 (1 > 0.15)
=============  =========  ========================  ========================

Every slow leaf spans more than 300 um. In area-04 they are the leaves of gated registers spread under their
gate: res_tx's entry clocks, blob_match's feature clock and six other gates. The move had put their leaf buffers
at the registers' centre, so that the branch net above now carried the long wire, and it detoured in turn: the
buf_16 branch buffers of res_tx's entry clocks drove 4 leaves over 358 um with 0.40 ns of slew at their loads, and
blob_match's feature clock root drove 8 over 1,165 um with 0.32 ns. The move did not lower the worst slew.

Closure, round 1
----------------

The round buffered the 22 slow leaves and 88 long nets on near-critical paths, and its setup repair, which could
still buffer in the first round, strung 42 sg13g2_buf_1 (rebuffer50042 to rebuffer50127) in series on a path from
run_label's fresh[0] into its stored map: -1.417 ns, against -0.616 ns before the round. Without that path the
round left -0.186 ns, and register clock slew fell from 0.491 to 0.275 ns at slow.

Decision
--------

Commit e5155bf:

- flow/cts.tcl: leaf buffers stay where the builder puts them; the registers of a leaf net that spans more than
  300 um with its driver are grouped (8 at most, 60 um across) and each group gets a buffer of its own; a leaf is
  sized buf_4 only within 200 um and buf_8 only within 300 um (the table above), and a longer leaf keeps the
  builder's buf_16.
- flow/close.tcl: every closure round repairs setup by sizing only, as the repair stage does; long nets get the
  round's own buffers.

Not done here: the sign-off checks and the ECO rounds of this make signoff did not run. The move's effect on setup
was not separated from the rest.
