ACE integration notes
=====================

ACE is one hard block, ``ace``, placed four times on the chip, once per 4,096-pixel swath. It is a rectangle with
all its signal pins on its edges and its supply pins on TopMetal1. These notes give what the chip needs at the block's
boundary. The ports, packets, registers and results are specified in the ACE interface, and the design behind them in
the ACE plan.

Outline
-------

The outline is a rectangle of 1.25:1 (width to height) at 48% utilization with both ECOs in. It is fixed at RTL freeze
from the measured cell area, and the width, height and pin positions below are set then. The ACE plan, Floorplan,
derives the present estimate of about 2,156 x 1,729 um. The block's boundary is the die area of its LEF, with a 10 um
margin between the die edge and the first row.

Signal pins
-----------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Where on the edge
   * - west
     - clk_pix, rst_pix_n, pix_valid, pix_sof, pix_sol, pix_data[63:0]
     - Metal3
     - Above the row-run macro
   * - north
     - pkt_valid, pkt_last, pkt_data[63:0], pkt_ready
     - Metal2 and Metal4
     - The 100 um gap at the centre between the edge banks
   * - east
     - res_valid, res_last, res_data[63:0], res_ready, sts_row[15:0], sts_busy, sts_err[7:0]
     - Metal3
     - Above the aperture macro
   * - south
     - scan_in[3:0], scan_out[3:0]
     - Metal2 and Metal4
     - The gap between the equivalence macro and the low feature macro
   * - south
     - clk_core, rst_core_n, test_mode, scan_en, scan_in[31:4], scan_out[31:4]
     - Metal2 and Metal4
     - The gap between the two feature macros

Every port is registered next to its pin except res_ready, which feeds the result port's pop logic.

.. list-table:: Port budgets, relative to the port's clock at the pin
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay, max (ns)
     - Output delay, max (ns)
   * - pix_valid, pix_sof, pix_sol, pix_data
     - func
     - 5.0 (clk_pix)
     -
   * - pkt_valid, pkt_last, pkt_data
     - func
     - 3.9 (clk_core)
     -
   * - pkt_ready
     - func
     -
     - 4.3 (clk_core)
   * - res_ready
     - func
     - 3.9 (clk_core)
     -
   * - res_valid, res_last, res_data, sts_row, sts_busy, sts_err
     - func
     -
     - 4.3 (clk_core)
   * - test_mode, scan_en, scan_in, scan_out
     - func
     - 3.5
     - 3.5
   * - every port
     - shift
     - 16.0
     - 16.0

Minimum input and output delays are 0 ns. The block is timed with every input driven by sg13g2_buf_2 and every output
loaded with 20 fF, in both modes. The chip must stay within these figures, because the block's timing is closed
against them and nowhere else.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - func
     - shift
     - Note
   * - clk_core
     - 115 MHz (8.695 ns)
     - 25 MHz (40 ns)
     - Asynchronous to clk_pix
   * - clk_pix
     - 80 MHz (12.5 ns)
     - 25 MHz (40 ns)
     - The clock of the sensor receiver that launches the pixel data

Both clocks enter as they are, with no divided clock and no phase relation between them. The chip delivers clk_pix
together with the pixel inputs, so that the 5.0 ns input budget holds against the clock at the west edge. The clock
trees are inside the block, and their insertion delay is in the Liberty models.

rst_core_n and rst_pix_n are asserted asynchronously and released through synchronizers inside the block, so the chip
does not synchronize them. Their minimum length, and the need for both clocks to run at their release, are given in
the ACE interface, Resets.

Power
-----

The block has one supply, VDD and VSS at 1.20 V nominal. Its supply pins are the vertical TopMetal1 straps of its
grid, 2.2 um wide, one VDD and one VSS strap every 75.6 um across the whole width and over the whole height of the
core. TopMetal2 belongs to the chip.

We assume a chip grid of horizontal TopMetal2 straps, VDD and VSS, 10 um wide, one pair every 150 um, crossing the
block over its whole width. The chip connects to the block only with TopVia2 arrays where its TopMetal2 straps cross
the block's TopMetal1 straps of the same net. The block's IR run feeds the grid only at those crossings, at that pitch.
A chip grid with a wider pitch must be checked again with the block's IR run.

The specification's IR-drop limit of 3% per rail is the block's share. It runs from the TopMetal2 crossings down to
the cells and macros, and the chip's own drop above the crossings adds to it. The ACE plan, Power grid, estimates
the block's static drop at well under 1 mV per rail, from a power estimate of about 50 mW at full throughput. The
figure that counts is the sign-off power of the workload run.

What the chip must not do
-------------------------

- Route anything over the block on Metal1 to TopMetal1. These layers are the block's, for signals up to Metal5 and for
  its grid on Metal5 and TopMetal1.
- Place TopMetal2 over the block other than its power straps at the agreed pitch, or TopVia2 other than at their
  crossings with the block's straps of the same net.
- Drive test_mode or scan_en high in functional operation. Both are 0 in func and 1 in shift, and the block is timed
  only in those two states.
- Drive clk_core or clk_pix from a divided or gated clock. Every port budget is relative to the undivided clock at
  the block's pin.

Scan and test
-------------

The block is full scan with 32 chains stitched by location, at most 400 flops each. Chains 0 to 3 hold the clk_pix
flops and chains 4 to 31 the clk_core flops, and no chain ends on the first stage of a synchronizer. Each chain's
scan_in is sampled and its scan_out launched by that chain's clock. In shift mode (scan_en = 1, test_mode = 1) both
clocks run at 25 MHz. test_mode forces every clock gate open and hands the raw resets past the reset synchronizers, so
the tester controls the resets directly.

The block is timed in func and shift only. Capture cycles with scan_en low and test_mode high are not a timed mode,
so the tester must apply them at the shift period.

Views handed over
-----------------

Each of the three databases (base, ECO 1, ECO 2) is handed over with these views:

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The full layout with the SRAM macros merged
   * - LEF
     - Abstract with the outline, signal pins, TopMetal1 supply pins and obstructions on Metal1 to TopMetal1
   * - Liberty
     - Timing model per corner (slow_1p08V_125C, fast_1p32V_m40C, typ_1p20V_25C), each written in its own timing
       session with only that corner's libraries and parasitics loaded
   * - Netlist
     - Verilog of the routed block, with the scan chains
   * - SPEF
     - Extracted parasitics, one file for each corner's model
   * - SDC
     - The block's constraints for func and shift

``make views`` writes them from the final database into ``build/flow_back/views`` (``BACK_DIR`` moves both
folders). It never starts the back end, so ``make flow-final views`` is needed on a fresh checkout. ``ace.gds`` is a
copy of the final GDS. ``ace.lef`` comes from OpenROAD's ``write_abstract_lef -bloat_occupied_layers``, so each layer
that the block uses, Metal1 to TopMetal1, is one obstruction over the whole outline. Note that this obstruction also
covers the TopMetal1 supply pins. ``ace.v`` and ``ace_pg.v`` are the netlist without and with VDD and VSS. Both leave
out the fill cells, which hold no device. ``ace_func.sdc`` and ``ace_shift.sdc`` are the mode constraints that
sign-off reads. They source the sign-off installation's ``sdc.tcl`` for ``at_mean_arrival``, so they can be read only
where that file is installed.

The models ``ace_slow_1p08V_125C.lib``, ``ace_typ_1p20V_25C.lib`` and ``ace_fast_1p32V_m40C.lib`` come from
``write_timing_model``, each in an OpenROAD session of its own with exactly one corner's cell and SRAM libraries
loaded. We keep the corners apart because, with slow and fast in one session, the fast model's clock-to-output delays
came out as large as the slow corner's and would hide hold misses at the top. The SRAM models of the fast corner exist
in the kit only at -55 C, so the fast model pairs them with the cells at -40 C. Each session reads the flow's
constraints on the propagated clock tree (func with scan_en left free, so the scan ports have arcs too), extracts the
routed layout with OpenROAD's extraction and the kit's nominal rules, writes ``ace_<corner>.spef`` and reads it back
before the model is written. The three SPEF files therefore hold the same nominal extraction. Sign-off's own
extraction at each corner's RC is a separate run and is not part of these views.

The models leave out the ports' driving cell, the 5% derate and the clock uncertainty, which belong in the chip's own
constraints. Inputs are modelled with a 0.05 ns transition. Setup and hold are single values at that transition, and
clock-to-output is a table over the output load. The views have been written only from an earlier routed database,
to try the target, and from no signed-off one. The README states what has been built and signed off.
