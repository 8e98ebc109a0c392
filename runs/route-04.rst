route-04: register match, pin tracks and the full reroute
=========================================================

We ran the flow of commit 54ceea1 from synthesis, with the south-row pin fix of 918ca0e and the rebuffer string
removal of 6954fec taken in before their stages started. The RTL differs from route-03's in two places that the rtl
check called for (below). Placement ran on 7 threads (cores 8 to 14), the back end on 8 (cores 4 to 11). The reroute
stage of the flow failed, and was then run by hand with the script of 9f32109 on the same detailed route, followed
by the final stage. Sign-off ran on that final database (results below).

RTL changes
-----------

``signoff run --only rtl`` on route-03's RTL with packed arrays left three registers of the RTL without a partner
in the netlist:

::

   note: 3 registers of the RTL have no partner: u_edge_step.cur_records[9], u_pix_fifo.rd_gray[4],
   u_pix_fifo.wr_bin[4]

- The Gray pointers' top bits equal the binary pointers' top bits, and synthesis merged each pair into one flop.
  The pixel FIFO now keeps four binary bits and takes the top bit from the Gray register (rtl/pix_fifo.sv).
- ``cur_records`` of edge_step was read only where ``band_last_row`` selects ``pend_records`` instead, so ABC
  removed its top bit. The register and its multiplexer are gone (rtl/edge_step.sv).

The bench, coverage and mutants pass on this RTL (``--only lock,design,bench,coverage,mutants``, 5 passed). The rtl
check on this run's placed database then paired every register, and still failed:

::

   FAIL  rtl          5 of 6 items passed, 443 s
        fail registers: 3478 of 10649 registers' next states differ from the RTL: u_blob_acc.held_rec[0], ...

Every one of the 3,478 registers sits behind one of the 64 clock gates that synthesis infers, and no other
register differs. Synthesis tied those gates' test enable to ``test_mode``, so in capture they ran free where the
RTL holds its registers. They now take ``scan_en`` (accdc2f), which opens them for shift only. On route-05's
placement the check passes (``PASS rtl 6 of 6 items passed, 238 s``).

Stages
------

=================================================  ==========  ==========  ==========
point                                              WNS (ns)    TNS (ns)    hold (ns)
=================================================  ==========  ==========  ==========
placed, ideal clocks                               -0.056      -0.9        -0.671
after the tree, before repair                      -1.863      -197.0      -0.431
after the tree's repair                            +0.004      0.0         +0.003
global route, before repair                        -5.558      -460.5      -0.337
global route, after repair                         -0.228      -8.2        +0.015
full reroute, before its repair                    -1.264      -62.5       -0.104
full reroute, after it, nominal extraction         -0.694      -137.7      -0.025
=================================================  ==========  ==========  ==========

Macro pins now lie on horizontal tracks (their centre line on the 0.42 um grid). The south-row gap search in the pin
stage assumed the row flush with the core edge and failed on the first start (``can't use empty string as operand``),
fixed in 918ca0e. At global route, 47 rebuffer cells in strings of three or more were removed after the setup repair
and the paths sized again. Detailed route ended with no violation and two antenna violations.

Reroute
-------

The pin snap did not stop the router from rejecting the wires it reads back. The stage as committed retried the
route after destroying the wires of each net that the router named:

::

   [RETRIED DRT-1010] Unsupported non-orthogonal wire begin=(21.07, 148.26) end=(20.16, 149.1), layer Metal2 on net net1463
   Detailed route attempt 1 stopped on 41 nets with unreadable wires
   Detailed route attempt 2 stopped on 39 nets with unreadable wires
   Detailed route attempt 3 stopped on 38 nets with unreadable wires
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2635.2, 1017.66) end=(2652, 1018.5), layer Metal3 on net sts_row[11]

Each attempt met about 40 new nets, one for each routing region that holds a pin row. All 118 start at the centre of
an SRAM or port pin, and a count of the nets with an extended point inside such a pin gave 3,194 candidates, so
retries would not have ended soon. The stage now destroys every signal wire after its repair and routes the whole
design again on the global guides (9f32109). By hand on this run's detailed route: 87,796 nets, 20,752 violations
after the first pass and none after the last, 17 antenna violations mended by one round of 21 diodes. The full route
cost the repair's gain, from +0.15 ns (with its 0.15 ns margin) to -0.694 ns, so the stage now repairs a second time
on the new wires and routes only the changed nets again in the same session (7b197a1, first used in route-05).

Sign-off
--------

The whole run (``signoff run signoff/ace.toml -j 7``, 33 minutes, drc on the kit's main rules) on the final
database of the hand-run reroute ended with SIGNOFF FAIL: 23 passed, among them crossings, lvs and ir. Antenna found
no violation and failed only on its pending row, which no longer applied.

==================  =======  =============================================================================
check               result   figure or cause
==================  =======  =============================================================================
routing             fail     19,182 minimum-area errors on Metal2 to Metal4, 14 Metal2 spacing: ``no wire
                             has a patch: extract_parasitics drops them``; the stage saved its database after
                             its report extraction
drc                 open     M2.b, 7 markers (the spacing errors above); every other rule of the main deck
                             clean, 1,905 s
slack               open     setup -1.262 ns at slow (739 endpoints, queue_entry into the sorter), hold
                             -0.003 ns at fast, 1 endpoint
electrical          open     39 slew and 22 capacitance pins at slow; ``port_buffers``: 131 ports meet logic
                             with no buffer between
clocks              open     293 ps of clock slew at typical (limit 150) at 55 registers, blob_match's ap1
                             behind a buf_16 that drives 0.33 pF
rtl                 open     3,478 registers behind the inferred clock gates (this run's synthesis)
record              fail     figures moved from route-03's
==================  =======  =============================================================================

The stage now saves the database before its last extraction and checks that the patches survive, buffers every
port, and splits clock leaves with over 0.15 ns of sink slew at slow (route-06).

Open after this run
-------------------

- Setup after the full reroute. The worst path runs from edge_step's queue into the sorter through a buf_1 that
  drives 252 fF (1.3 ns).
