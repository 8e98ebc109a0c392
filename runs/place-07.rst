place-07: port and SRAM output buffers at placement, bounded wires
==================================================================

We ran the flow from the floorplan through detailed placement on 4 threads (cores 4 to 7), on route-05's
synthesized netlist of the freeze RTL, and then ``make flow-check``. Three changes were in the run:

- Every port but clk_core and clk_pix gets an sg13g2_buf_4 before global placement. Each is fixed (FIRM) on the
  free sites nearest its pin, just inside the core edge, so that the placer, the repairs and the later tree and
  hold repairs all see it. The scan ports are included, and chains.tcl now stitches behind their buffers.
- Every used SRAM data output gets an sg13g2_buf_2, fixed on the sites nearest the pin at the edge of the halo.
- Electrical repair at placement cuts wires at 800 um, keeps 20% of the slew and capacitance limits for routing,
  and repairs the test_mode net, which case analysis had hidden from it.

The place stage reported 294 port buffers and 340 SRAM output buffers. The floorplan check passed (utilization
44.6%, no cell in a halo, 32 chains holding all 10,523 scan flops).

Buffers
-------

=====  ======  =======  ===================================
side   inputs  outputs  pin to buffer centre (um)
=====  ======  =======  ===================================
west   68      0        12.7 to 21.6, median 20.2
north  66      1        17.7 to 57.3, median 21.9
east   1       91       11.8 to 24.1, median 19.1
south  35      32       12.9 to 22.4, median 16.6
=====  ======  =======  ===================================

The core edge lies 10 um inside the die, so no buffer can be nearer than that. The 67 packet pins share a 100 um
gap on the north edge, so their buffers spread up to 57 um from the pins. The SRAM output buffers are at most
24.4 um from their pins. The SRAM data output with the highest slew at placement drove 52 fF in route-05 and
drives 7 fF now, against its 64 fF limit (u_edge_step.u_mem_bank1_hi, A_DOUT[1] before and A_DOUT[21] after,
placement estimate at slow). The macro's own clock-to-output is 6.9 ns there, and the buffer adds 0.13 ns, so
the capture register keeps 1.08 ns with ideal clocks.

Electrical repair at the resize stage:

::

   route-05   Found 15 slew violations.  Found 116 fanout violations.  Found 16 capacitance violations.
              Inserted 2011 buffers in 146 nets.
   place-07   Found 66 slew violations.  Found 124 fanout violations.  Found 3 capacitance violations.
              Found 341 long wires.  Inserted 2386 buffers in 518 nets.

Results
-------

==================================  ==========  ==========
figure at detailed placement        route-05    place-07
==================================  ==========  ==========
clk_core WNS, slow (ns)             -0.093      +0.007
TNS, slow (ns)                      -1.325      0.000
hold at fast, ideal clocks (ns)     -0.667      -0.668
slew violators                      75          3
capacitance and fanout violators    0           0
design area with macros (um2)       2,448,905   2,461,671
standard-cell area (um2)            1,301,671   1,314,437
cells                               82,068      82,851
==================================  ==========  ==========

Of route-05's 75 slew violators, 68 were test_mode and its loads (up to 5.6 ns against 2.51). The place
stage ended at -0.982 ns (route-05: -0.492 ns), and the setup repair of the resize stage recovered it. The
cells grew by 1.0%.

Open
----

- Three data inputs of u_edge_step.u_mem_bank1_lo (B_DIN[24], [25] and [30]) stay at 0.600 to 0.618 ns against
  the SRAM's 0.595 ns. The SRAM Liberty measures slew from 30% to 70% with a derate of 0.5, the cell Liberty from
  20% to 80%, so a driver's 0.463 ns reads 1.33 times larger at the pin. repair_design counts these pins but does
  not fix them, and a second repair_design after the setup repair left them too (and cost 0.05 ns of setup).
  route-05 had seven such pins on the same macro.
- The reroute stage still calls buffer_ports. On this database it skips every input, whose only load is now a
  buffer, but it puts a second buffer on each of the 124 outputs (tried in a separate session on a database of
  this flow). That call should go once this placement is taken.

Not checked
-----------

The early sign-off run on the detailed placement ended with SIGNOFF PARTIAL, with lock, constrained, exceptions
and sdc passed. The clock tree, routing and full sign-off were not run, so the sign-off slew, capacitance and SRAM
load figures of route-06 are not yet compared.
