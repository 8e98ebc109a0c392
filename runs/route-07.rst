route-07: the new tree and repair stages on route-05's placement
================================================================

Route-07 ran the tree, global route, detailed route and repair stages of commit 3f30d48 on route-05's placed
database (freeze RTL), on 4 threads (cores 8 to 11). It was a trial of the back end without the full reroute, and it
was stopped by hand in the repair stage. Two changes of the flow came from it.

Tree
----

The tree stage moved 143 clock gates to the centre of their registers (the longest move 1,129 um) and put 37 leaf
buffers on 19 clock nets. Six register clock pins stayed over the 0.11 ns bound at slow. The tree's repair took
setup from -1.745 ns (TNS -64.4 ns, all on clock gate enables) to +0.006 ns, and hold to +0.019 ns.

::

   clock     corner   sinks   min ns  mean ns   max ns  skew ns    sram pins  sram off ns  sram spread
   clk_core  slow     9362    3.418    3.740    4.092    0.674           15       -0.736        0.534

By a script of the tree's arrivals at slow (not committed), the 6,856 registers behind a clock gate had a mean of
3.786 ns and the 2,506 free registers 3.613 ns. The early tail were free registers hung on nets that also drive
tree buffers, a level early. At global route the skew at slow read 1.036 ns, and setup after the bounded repair
was -0.428 ns with 838 failing endpoints (14 of them clock gate enables). The worst path was launched behind a
gate and captured by a free register, with 0.6 ns of the clock against it:

::

   3.783 ^ u_edge_step.g_lane[0].lane_parity$_DFF_PN1_/CLK   (behind _219821_, a clock gate)
   3.191 ^ u_xsort.slot[236]$_DFF_P_/CLK                     (free tree, 11.881 - 8.695)
   -0.428   slack (VIOLATED)

**Fix (339dd1a).** Registers that share a net with tree buffers get a leaf buffer, and delay buffers at the root
of the free register tree bring its mean to the gated registers' mean. On route-05's placement two buffers took
the free mean from 3.609 to 3.809 ns against 3.787 ns behind the gates.

Repair
------

Detailed route left one antenna violation. The repair stage found no wire with a jog in both axes on reading the
database, and its extraction with sign-off's method read setup -2.041 ns (TNS -111.2 ns) and hold -0.200 ns. The
worst path had a flop output and a buffer each driving about 0.3 pF (1.9 ns of slew), nets that global route's
repair had left long in this run. The first round's repair inserted 18 buffers and resized 20 cells for slew and
capacitance, resized 102 cells and swapped 51 pins for setup (+0.051 ns in the resizer's estimate) and added 324
hold buffers. Then the route of the 1,026 changed nets stopped on wires that it could not read:

::

   [RETRIED DRT-1010] Unsupported non-orthogonal wire begin=(26.525, 148.26) end=(26.88, 149.1), layer Metal2 on net net1446
   Detailed route attempt 1 stopped on 41 nets with unreadable wires
   Detailed route attempt 4 stopped on 35 nets with unreadable wires

The wires sat on SRAM and port pin rows (y = 130.2, 148.26 and 1,743 um), 126 of them over four attempts, and the
stage was stopped. A route on route-05's detailed route without an extraction in the session, run as a test
beforehand, read every wire back and met no DRT-1010. Route-04's reroute, which also extracted in its own session,
met the same error. We conclude that extract_parasitics rewrites the wires it reads at such pins.

**Fix (6b81b5f).** Each extraction of the repair stage runs in a session of its own on a copy of the database, and
the repair session only reads the SPEF. On route-07's detailed route the copy gave the same slack as the
extraction in the session (-2.041 ns, -0.200 ns).

Not run
-------

The repair stage did not finish, so there is no final database, GDS or sign-off run of route-07.
