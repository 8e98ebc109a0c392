Run layout-01: make signoff of 5be2966 from an empty build folder
================================================================

One make signoff of 5be2966 in a fresh clone (06:25 to about 11:30) rebuilt the base from synthesis in the frozen
outline and ran its sign-off, the project's scripts and both ECO rounds. It is not signed off.

=====================  ==============================================================
stage                  result
=====================  ==============================================================
detail placement       -0.286 ns, TNS -2.6 ns, 2,520,491 um2
clock tree             -0.388 ns, TNS -4.9 ns, 2,609,752 um2
global route           -1.283 ns, TNS -514.9 ns, 2,631,438 um2 (run skew-01)
repair, close, fix     -0.822, -0.480, -0.468, -0.450 ns at slow in the flow's timing
sign-off (base)        SIGNOFF FAIL, 26 passed; failed power, ir, slack, electrical
=====================  ==============================================================

- slack: setup -0.450 ns at slow (36 endpoints, TNS -8.5 ns), the aperture read register to the ratio divider's
  remainder; hold -0.163 ns at slow and -0.116 ns at fast from scan_in[27] to a feature read register's scan input.
- electrical: 3 pins over the slew limit at slow (2.853 ns against 2.507 ns at _237205_/B).
- power and ir: the workload run now sends the pitch cases with clk_pix at the core's period, and sign-off takes
  the workload's power only from a run at the func mode's 12.5 ns.
- Passed: bench, coverage, equiv, gatesim, crossings, placement, grid, routing, antenna, drc, lvs, corners,
  parasitics, sdc, clocks, constrained, exceptions, macros, structure; the scan check (11,379 flops), the views
  check, the floorplan check and ECO readiness (compare slack 0.334 ns, sorter density 60.0%, 47.95% with both ECOs
  and the allowance).
- Both ECO rounds stopped in the netlist difference: the patched synthesis gates u_blob_acc.mem_wr_data (eco1) and
  u_blob_acc.resp_from_port (eco2) differently from the base, which scripts/eco_patch.py does not map. No ECO
  database was built and both ECO sign-off runs failed.

The picture is runs/layout-01-units.png (make units on the final database).
