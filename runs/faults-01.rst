Run faults-01: four faults at the ports mended in the RTL, and the bench's lone-result bound without exceptions
===============================================================================================================

Faults-01 is the testbench work on four faults of the head (the group FIFO RTL) that the ports showed: a lit row over
fine-pitch openings that took about 590 core cycles at the core's rate, labels that ran out with res_ready high, a
lone result that waited for the labeler's walk over the row above, and register writes lost when accepted at clk_core
edge 2 or 3 of a pixel reset. A test for each was added to the bench from the interface's terms and run on the RTL
before its mend, and the bench now bounds every lone result by 24 cycles. No layout of the mended RTL is signed off
here; its trial back end is run trial-01.

Tests before the mends
----------------------

On the head before the mends (the bench of this change, 12 runs), four runs failed, each only on its new test:

==============  ==================  ====================================================================================
fault           run, case           first failing lines
==============  ==================  ====================================================================================
lit row          lane_hang,          sts_row moved to 1 36 core cycles after the row's last beat at the core's rate (4 to 8
                 lit_fine_pitch      allowed); error 0x01 in the throughput phase; later rows 86 to 429 cycles
labels           labels,             pads_one_row: 764 results, 768 expected, 128 missing, 124 unexpected; sticky errors
                 pads_one_row        0x40, 0x00 expected (pads_one_row_core and pads_frame_start alike)
lone result      latency,            lone result of last row 1 / 5 / 9 / 13 left 26 / 31 / 54 / 86 core cycles after the
                 comb_close          update of sts_row for its closing row (24 allowed), for 4, 9, 32 and 64 teeth
reset write      reset_pix           a THRESHOLD write of 0xA0 transferred at clk_core edge 2 (and 3) after rst_pix_n fell
                                     was lost: pixel 100 at 0x80 gave 1 result(s), none expected
==============  ==================  ====================================================================================

Mends
-----

- Lit row. A group with c crossings costs the fill about c / 2 cycles, since crossings arrive two a cycle, and a lead
  of 16 map words did not cover the 32 dense groups of a row lit over 128 one-pixel openings. Map words now flag a group without crossings, the group
  FIFO counts stretches of fully lit groups as it does unlit ones, and ``run_cut`` takes two fully lit groups a cycle
  behind a flagged map word, so the cycles lost over the stretch are made up in the row. The fault's row takes 519
  cycles for its first count and 512 a row after it at x0 = 0 to 500 (was 547 to 597 with overflows), six lit rows
  at 2 and 4 pixels take 512 each. The reference model now steps the fill beside ``run_cut``.
- Labels. ``blob_match`` now asks for the next closed blob's record two cycles before the result in work forms, so a
  close is taken and its label freed every 10 cycles with res_ready high (was 13). The reference model's feature port
  carries these reads.
- Lone result. ``run_label`` passes the row-above runs that end before ``run_cut``'s scan position while no record
  waits, so a run far to the right finds them passed. comb_close leaves after 22 cycles for 4 to 64 teeth.
- Reset write. ``pkt_rx`` is reset by the core reset alone. Under a pixel reset it carries out the register writes
  that it holds and drops the other words, and pkt_ready falls at edge 3 or 4 as before.

The group FIFO's word gates were also changed for timing in the same RTL (the newest word in a tail register, the
gates enabled by the pop and the write index alone).

Bench after the mends
---------------------

``signoff run signoff/ace.toml --only lock,design,bench,coverage,mutants`` on commit b0fd85b's RTL::

   PASS  bench        16 of 16 items passed
   PASS  coverage     lines 99.3%, branches 98.9%
   PASS  mutants      86.7% caught (26 of 30), control 95.0% (19 of 20)
   figures: bench_row_cycles=512 bench_result_latency=41 rtl_simulation_s=19.5

The same five mutants survive as in pitch-01 (1, 20, 22, 23 and 103, in div_radix4, the SRAM wrappers, sync_2ff and
run_label), and none has a better test yet. ``make ci-eco`` passed (16 of 16 on both ECO copies), and
``make eco-cases-check`` passed for both ECOs after the model patches were written again.

With the lowest fresh label held in registers (648b9c0, label_lowest removed) the draw is numbered one lower, and
CI's run on that commit caught 26 of 30 and 18 of 20: survivors 0, 19, 21 and 22 (the same four as before) and, in
control logic, 103 and a new one, 95, in label_first3. The case first3_right (dba6462) catches 95, and the mutants
check then caught 26 of 30 and 19 of 20 with the same draw of 50.

What stays open
---------------

- The lone-result figure is 41 cycles, against 24. The dense row ends of the workload run (band_backlog 41,
  backlog_close 38, bars_row_end 28 and 31 to 32) wait for the feature port, not for the walk, so the mend does not
  reach them. The bench prints each as a miss, and sign-off's goal bench_result_latency judges the figure
  (signoff/pending).
- Labels still run out with res_ready high in three committed cases that no sign-off run takes, run by ``make
  label-release``: the frame start of 128 pads three rows high and 128 pads on the frame's last row with the pads
  starting the row, at 9 and 4 pixels (label_release_pitch_9, label_release_pitch_4, sts_err 0x40, 128 records with
  the overflow mark), and 12 rows of 128 one-row pads at an 8-pixel pitch at the core's rate (label_release_core,
  1,280 of 1,536 records differ). They need a close every 6 to 7 cycles. The ways found to reach that rate, a second
  divider lane (about 30,000 um2) or five dividers (about 14,000 um2), exceed the room under 48%.
- A lit row whose groups behind a dense stretch are lit but not fully lit cannot pair at the core's rate: a trial row
  of 256 runs of 14 pixels at x0 = 250 overflowed the pixel FIFO, where the model counts 94 words, beyond the rule.
- A dense stretch at a row's end still delays that row's count by about 86 cycles at the core's rate, which the next
  row makes up.
- Unit synthesis of the changed units (Yosys, slow corner) moved by 21 flops in span_fill, run_cut and group_fifo for
  the lit pairs, -15 flops and -2,010 um2 in group_fifo for the tail register, -3 flops in blob_match, and none in
  pkt_rx. The layout figures are in trial-01.
