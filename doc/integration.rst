ACE integration notes
=====================

ACE is one hard block, ``ace``, placed four times on the chip, once for each 4,096-pixel swath of the line sensor.
It is a rectangle with its signal pins on its edges and its supply pins on TopMetal1, and it uses every layer up to
TopMetal1 over its whole area. The chip owns TopMetal2. These notes give what the chip needs at the block's boundary.
The ports, packets, registers and results are specified in the ACE interface, and the design behind them in the ACE
plan.

Figures that were measured name their run. The notes and the views describe the databases of release 1.1: area-06's
final database and the ECO databases eco1-06 and eco2-05 taken on it, each of which passed a whole sign-off run and
had its hand-off views written by make signoff. Views-01 tried the views first, on route-08's detailed route with fill
added, which has the same outline, pins and grid.

Outline and pins
----------------

The die is 2,652.48 x 2,124.36 um (views-01 abstract), with a core of 2,632.32 x 2,101.68 um inside it. The outline
was fixed at RTL freeze (ACE plan, Floorplan) and stays the same in both ECOs, as do the pins.

Pins on the north and south edges are on Metal2 at a pitch of 1.44 um, those on the east and west edges on Metal3 at
1.26 um. Each pin is 0.2 um wide and reaches 0.72 um into the block. The spans below are pin centres in um from the
die's lower left corner, read from the views-01 abstract. They equal route-06's.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layer
     - Span (um)
   * - West
     - clk_pix, rst_pix_n, pix_sof, pix_valid, pix_sol, pix_data[63:0]
     - 69
     - Metal3
     - y = 999.60 to 1,085.28
   * - North
     - pkt_valid, pkt_ready, pkt_last, pkt_data[63:0]
     - 67
     - Metal2
     - x = 1,280.64 to 1,375.68
   * - East
     - sts_row[15:0], res_last, res_valid, res_ready, sts_busy, res_data[63:0], sts_err[7:0]
     - 92
     - Metal3
     - y = 1,013.46 to 1,183.56
   * - South, west gap
     - scan_in[3:0], scan_out[3:0]
     - 8
     - Metal2
     - x = 451.20 to 461.28
   * - South, east gap
     - scan_in[31:4], scan_out[31:4], test_mode, scan_en, rst_core_n, clk_core
     - 60
     - Metal2
     - x = 1,449.12 to 1,534.08

The ports are listed along each edge in order of position, from low to high coordinate, with the scan inputs and
outputs alternating. Every port except res_ready is registered next to its pin. res_ready feeds the result port's
pop logic.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Registers
   * - clk_core
     - 115 MHz (8.695 ns)
     - 25 MHz (40 ns)
     - Everything except the pixel input stage
   * - clk_pix
     - 80 MHz (12.5 ns)
     - 25 MHz (40 ns)
     - Pixel input registers and the write side of the pixel FIFO

The two clocks are asynchronous to each other and enter undivided. The chip delivers clk_pix together with the pixel
inputs, from the sensor receiver that launches them. The only crossing inside the block is the pixel FIFO, so the
chip needs no phase relation between the clocks.

The port budgets are the specification's. Every input is timed as driven by sg13g2_buf_2 and every output as loaded
with 20 fF, in both modes, and the minimum input and output delays are 0 ns.

.. list-table::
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

A budget counts from the clock's mean arrival at the block's registers, not from the clock pin. In the mode SDCs of
the views, each input and output delay therefore names a reference register clock pin near that mean. The insertion
delay from the clock pin to the registers is in the timing models as the clock's minimum and maximum tree path, and
the chip's clock tree must allow for it. In area-06's views (the base of release 1.1, written by make signoff), for
the rising edge, it is:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - clk_core
     - 1.92 to 3.59
     - 1.25 to 2.40
     - 0.88 to 1.70
   * - clk_pix
     - 1.00 to 1.42
     - 0.65 to 0.91
     - 0.45 to 0.63

They will change with each database, and the chip reads them from the models of the database it takes. In
area-06's sign-off every port register lies within 0.367 ns of its clock's mean arrival at slow (the limit is
0.5 ns), so each port budget holds for every bit. Each ECO keeps the base's tree.

Resets
------

rst_core_n and rst_pix_n are active low. Each is asserted asynchronously and released through a synchronizer inside
the block, so the chip drives them with no relation to either clock. Each must be held low for at least 50 ns, with
both clocks running for the whole pulse, because the other domain's synchronizer must see the pulse as well (ACE
interface, Resets). The testbench runs each reset alone and both together at this length, and all three runs passed
in area-06's sign-off.

Inside the block the path from each reset pin to its synchronizers is bounded at 8.0 ns and has no hold check. The
timing models carry that bound as setup arcs of the reset pins against both clocks. They are not recovery or removal
checks, and the chip must not time the resets as synchronous inputs from them.

Scan and test
-------------

The block has full scan in 32 chains stitched by location, at most 400 flops each (10,789 flops in area-06, all
shifting in the project's scan check; ECO 2 adds 21 to existing chains). Chains 0 to 3 hold the clk_pix flops and chains 4 to 31 the clk_core flops,
and each chain's scan_in is sampled and its scan_out launched by that chain's clock. In shift mode scan_en and
test_mode are 1 and both clocks run at 25 MHz. test_mode forces every clock gate open and hands the raw resets past
their synchronizers, so the tester controls the resets directly.

Both are 0 in functional operation. The block is timed in func and shift only, so capture cycles with scan_en low
and test_mode high must run at the shift period.

Power
-----

The block has one supply pair, VDD and VSS at 1.20 V nominal. Its supply pins are the vertical TopMetal1 straps of
its grid, 2.2 um wide, from y = 11.12 um to 2,113.24 um (VDD) and 2,113.65 um (VSS). There are 35 straps of each
net at a pitch of 75.6 um, VSS centred at x = 22.22 um and VDD at x = 60.02 um from the die's left edge, then every
75.6 um (views-01 abstract).

The block assumes a chip grid of horizontal TopMetal2 straps that crosses the block over its whole width, VDD and VSS in
pairs every 150 um, with VDD centred 37.5 um and VSS 112.5 um above the die's lower edge. The chip joins the block
only by TopVia2 where its strap crosses a block strap of the same net. The block's IR run feeds the grid at exactly
these crossings, 490 points per net, and at no other place.

The specification's 3% per rail is the block's own share, from the crossings down to the cells and macros. The
chip's drop down to the crossings adds to it.

.. list-table:: Block static drop, typical corner, 1.20 V
   :header-rows: 1

   * - Net
     - Worst drop
     - Share of the supply
     - Run
   * - VDD
     - 1.66 mV
     - 0.138%
     - area-06 sign-off, 44.3 mW at the workload
   * - VSS
     - 1.05 mV
     - 0.087%
     - area-06 sign-off, 44.3 mW at the workload

A chip grid with another pitch or offset, or a block placed in another
orientation than R0 or MY, needs the block's IR run again with its own feed points.

Four instances per chip
-----------------------

The four instances are copies of one database, with the same GDS, abstract and timing models. They share no signal
inside the block. Each has its own clocks, resets, packet and result ports, and its own 32 scan chains, so the chip
has 128 chains unless it joins them. Each is placed at R0 or MY, with its lower edge at the same offset from the
chip's TopMetal2 straps as above. MY swaps the west and east pin edges.

The workload power of area-06, 44.3 mW per instance at the typical corner, gives 177 mW for four. It is the power of
the testbench workload at full throughput, of which 20.3 mW is the clock network, and the timing models carry no power.

What the timing models leave out
--------------------------------

There is one model per corner, written from the flow's constraints, which are those of func with scan_en left free
so that the scan ports have arcs too. Each model holds, for every port, setup and hold against its clock,
clock-to-output as a table over the output load, the clock pins' tree paths and the pin capacitances. The chip's own
constraints must add what the models leave out:

- The block's internal paths. A model shows nothing of the slack between the block's registers, which the block's own
  sign-off covers. Area-06, eco1-06 and eco2-05 each met setup, hold, clock skew and slew in their sign-off runs.
- Port delays, output loads and the 5% derate, which the model writer sets aside, and the clock uncertainty, which is
  not in its checks.
- The driving cell. The models are written with a 0.05 ns transition on every input, clocks included, because with
  a driving cell on clk_core every arc would carry that cell's delay into the clock pin's 0.23 pF (views-01, slow).
  Setup and hold are single values at that transition, and clock-to-output depends on the output load alone.
- Shift mode. The scan ports' arcs are at the functional clocks, and the 40 ns shift periods are in ace_shift.sdc
  only. test_mode has no arc, since it is held at 0.
- Recovery and removal of the resets (see Resets).
- Slew and capacitance limits on the pins, power, leakage and noise.

At the fast corner the SRAMs are timed by their -55 C views, because the kit has no -40 C view of them. The supplies
appear in each model as power and ground pins with no arc.

Views and their databases
-------------------------

Each hand-off database gets the same set of views, written by ``make views``. ``VIEWS_SRC`` picks the database.

.. list-table::
   :header-rows: 1

   * - Database
     - Final database
     - Views
     - Command
   * - Base
     - build/flow_back/final
     - build/flow_back/views
     - ``make views``
   * - ECO 1
     - build/eco/eco1/final
     - build/eco/eco1/views
     - ``make views VIEWS_SRC=eco1``
   * - ECO 2
     - build/eco/eco2/final
     - build/eco/eco2/views
     - ``make views VIEWS_SRC=eco2``

A chip takes every view from one database. The abstract's outline and pins are the same in all three, but the
netlists, parasitics and timing models are not.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ace.gds
     - The final GDS with the SRAM layouts merged, copied from the database's final stage
   * - ace.lef
     - Abstract with the outline, the signal pins, the TopMetal1 supply pins and one obstruction over the whole
       outline on each of Metal1 to TopMetal1
   * - ace.v, ace_pg.v
     - The routed netlist without and with VDD and VSS, both without fill cells
   * - ace_slow_1p08V_125C.lib, ace_typ_1p20V_25C.lib, ace_fast_1p32V_m40C.lib
     - Timing model per corner
   * - ace_slow_1p08V_125C.spef, ace_typ_1p20V_25C.spef, ace_fast_1p32V_m40C.spef
     - Parasitics per corner
   * - ace_func.sdc, ace_shift.sdc
     - The block's constraints for each mode

Each corner is written in an OpenROAD session of its own, with only that corner's cell and SRAM libraries loaded. With
slow and fast loaded together, the fast model of views-01 got pkt_ready's clock-to-output as 4.54 ns, against
2.04 ns with the fast corner alone and 4.56 ns at slow, which would hide hold misses at the chip. The session
extracts the layout as sign-off does: the kit's rules and via resistances, with the capacitance scaled by 1.12 at slow
and 0.88 at fast (the scale stands in the SPEF's C_UNIT). It writes the SPEF, reads it back and writes the model from
it.

The mode SDCs are the committed constraints read on the database's own clock tree and written out again, so each
port budget names its reference register and the files need no script of ours. The reasons for the exceptions stand
only in the committed constraints. Read back in a plain timer with ace.v and each corner's SPEF, route-06's views
gave sign-off's slack: setup -0.557 ns at slow and hold -0.021 ns at fast, against sign-off's -0.022 ns
(views-02).

``make views`` ends with a check of the folder: every file above present and not empty, the same ports in the
netlists, the abstract and each model, VDD and VSS as supply pins, each model named and conditioned for its corner,
the capacitance scale and every clock-to-output entry in the order slow, typical, fast, and each mode SDC with both
clocks and no sourced file. ``make views-check-bad`` writes a fast model with the slow corner loaded too, and the
check must fail on it.

.. list-table:: Runs of the views
   :header-rows: 1

   * - Database
     - Views
     - Run
   * - route-08 detailed route, with fill
     - all written, check passes, the bad fast model fails it
     - views-01
   * - route-06 final database
     - all written, check passes, sign-off's slack read back
     - views-02
   * - route-11 final database
     - all written, check passes, the bad fast model fails it
     - route-11
   * - ECO 2 database of eco2-03
     - all written, check passes
     - eco2-03
   * - ECO 1 database of eco1-04
     - all written, check passes
     - eco1-04
   * - route-12 final database (the base of release 1.0)
     - all written by make signoff, check passes, the bad fast model fails it
     - route-12
   * - ECO 2 database of eco2-04 (release 1.0)
     - all written by make signoff, check passes
     - eco2-04
   * - ECO 1 database of eco1-05 (release 1.0)
     - all written by make signoff, check passes
     - eco1-05
   * - area-06 final database (the base of release 1.1)
     - all written by make signoff, check passes, the bad fast model fails it
     - area-06
   * - ECO 1 database of eco1-06 (release 1.1)
     - all written by make signoff, check passes
     - eco1-06
   * - ECO 2 database of eco2-05 (release 1.1)
     - all written by make signoff, check passes
     - eco2-05
