Run rtl-01: registers that synthesis merged, and sign-off's rtl check after scan
================================================================================

Layout-05's base failed sign-off's rtl check alone: 888 of the final netlist's 11,196 registers were not paired with
the RTL's, and 13 registers of the RTL had no partner (runs/layout-05.rst). This run looked for the stage of the flow
at which the check stops pairing them, and checked a change to synthesis on the first database where it failed.
Every database here was built in one build folder on this machine; the flow was run to detailed routing.

Where the pairing breaks
------------------------

The synthesis and placement stages of 4008623 (the commit of layout-05; the same netlist) were run to scan
stitching, and sign-off's rtl check alone (``signoff run CONFIG --only rtl``, with CONFIG a copy of
signoff/ace.toml whose files.odb names the stage's database) was run on the databases of three stages:

=====================  ==================================================================================
database               rtl check
=====================  ==================================================================================
floorplan              PASS, 6 of 6 items
scan flop swap         FAIL: 13 registers of the RTL with no partner; 11,052 of 11,176 registers differ
scan stitching         FAIL: 13 registers of the RTL with no partner, 886 unmatched and 1,391 differing
                       registers, 3 undecided, 92 outputs and 100 loops
=====================  ==================================================================================

The floorplan stage removes the synthesis buffers and the scan flop swap stage replaces each flop by its scan twin;
a dump of every flop's name, output net and data net showed the same flop names and output nets in both databases.
The 13 registers with no partner are all registers that synthesis merged with another register of the same inputs:
run_label's op_seen (into the runs_wr_en flop) and op_seen_label[0..7] (into runs_wr_data[0..7]), blob_match's
cx_area_triple[0] (into cx_area[0]), area_triple[0] and area_triple[18] (bit 0 of each bank's triple, into that
bank's area bit 0) and the ratio divider's divisor_held[0]. The check pairs such a merged flop while it is a plain
flop and not once it is a scan flop. run_label's seen vectors and the dividers' registers, which these registers
feed, are the registers that layout-05's check could not pair.

On the database after scan flop swap the scan flops' enable and scan inputs are not yet connected, and on the one
after stitching every output port's net still carries the name that the final stage gives back to the port
(flow/finish.tcl, PORT NET NAMES), so the differing registers, outputs and loops on those two databases are not
read as faults of the netlist.

The change
----------

flow/synth.tcl (270b91f) marks every flop keep after proc, so that the opt passes do not merge registers, and takes
the mark off after dfflibmap; enables, resets and constant registers are still folded. The synthesis of this run
used the same script with an earlier wording of its comment.

- Synthesis: 11,088 flops against 11,075 (the 13 registers above), 2,739,332 um2 Yosys chip area against 2,734,739.
- The script stops when a mapped flop is still marked keep. The same selection, run in Yosys on a small design of
  three flops mapped to the kit's Liberty, found the 3 flops while they were still marked and none after the mark
  was taken off.
- Sign-off's rtl check alone on the database after scan stitching, with every output port's net renamed to its port
  as the final stage does (the final stage's PORT NET NAMES loop, run on a copy of the database): **PASS**, 6 of 6
  items, 106 s. Without the renaming it fails 92 outputs, 99 loops and 468 registers next to the ports, with no
  register unmatched and no RTL register without a partner.

Placement and routing
---------------------

The same build folder went on from scan stitching to global route (placement stages on cores 7 to 14 with 8
threads, the tree and global route on cores 3 to 14 with 12 threads), against layout-05's stages of 4008623:

=================  ==========================================  ==========================================
stage              this run (270b91f's synthesis)              layout-05 (4008623)
=================  ==========================================  ==========================================
detail placement   -0.205 ns, TNS -2.86 ns, 2,492,935 um2      +0.009 ns, TNS 0, 2,488,325 um2
clock tree         -0.529 ns, TNS -9.37 ns, 2,583,693 um2      -0.038 ns, TNS -0.068 ns, 2,576,198 um2
global route       -0.553 ns, TNS -32.3 ns, hold +0.011 ns,    -0.337 ns, TNS -27.0 ns, hold +0.014 ns,
                   2,602,354 um2, no overflow                  2,591,764 um2, no overflow
=================  ==========================================  ==========================================

Synthesis gave 138,006 cells against 137,403, 13 of them the flops kept apart. At global route the flow's report of
the worst paths by group holds five failing paths, all from run_label's seen_cur[234] into its close registers
(close_valid and close_row, -0.553 to -0.538 ns); layout-04 went from -0.493 ns at global route to +0.108 ns after its
post-route stages and layout-05 from -0.337 ns to +0.048 ns. Detailed routing then ended with 0 violations (158, 23
and 9 in its first rounds), its antenna repair found 17 violations after the first routing and 0 after the second,
and the design area was 2,602,485 um2; it ran from about 15:00 to 15:34 on cores 3 to 14. The repair stage was
started and stopped before its first report, so no timing after detailed routing was read.

Not run
-------

The post-route stages and sign-off on a final netlist of this synthesis: whether the whole rtl
check passes on the final netlist of a make signoff, and whether the post-route stages close the 0.553 ns at global
route, are open until one runs.
