Run mutants-02: a check that answers survivor 103
=================================================

Mutants-02 took the survivors of function-01's draw (4, 21, 22, 102, 103 and 109) and looked for a better test of
each. The RTL is that of function-01.

Mutant 103 inverts blob_match's ``asked & ~feat_data_valid`` term. The asked flag then flips every cycle while
blob_match is idle, so a lone close's feature read can start a cycle late. The result stays exact and within the
24-cycle bound, since the lone results of the bench leave 18 to 20 cycles after their update, so no check saw it.
The latency run now ends with four passes of lone_dot (one dot on row 0 that closes alone at the end of row 1),
each after both resets and with the band start 0 to 3 clk_core cycles later. Every pass must give the same number of
cycles from the sts_row update, because the read of a closing blob's record starts in the cycle after its row end
(ACE interface, Pixel path). On the RTL the passes read 18, 18, 18 and 18 cycles at seeds 0 to 3. With the mutant
applied by hand in a scratch copy they read 18, 19, 19 and 19, and the latency run fails.

``signoff run signoff/ace.toml --only lock,design,bench,coverage,mutants -j 7`` on cores 0 to 6::

   PASS  bench        16 of 16 items passed, 53 s
   PASS  coverage     3 of 3 items passed, 64 s
   PASS  mutants      2 of 2 items passed, 330 s
   all: 90 %, 27 of 30 caught; control: 90 %, 18 of 20 caught
   figures: bench_row_cycles=512 bench_result_latency=37

The twelve bench runs take 23.9 s together, against the 40 s allowed.

Survivors without a better test
-------------------------------

These were reasoned from the RTL. No targeted run was made for them.

- 21, 4 and 109 leave a register out of reset. Every reset holds its domain's path reset low over at least two
  edges of that clock, and at the first edge each register loads a value that follows from reset registers. Before
  that edge it drives only logic behind reset registers, so a reset asserted while the register is active shows
  nothing either. This holds for the synchronizer stage of the pixel FIFO (21), cx's running flag (4) and
  run_label's cr1_valid (109).
- 22 sticks the lo feature macro's read enable, so the macro writes through and its output shows the data written.
  Every use of the read data comes exactly two cycles after its own read, which captured the output before any
  later write, so only data that no read uses changes.
- 102 sticks ``~entry_load[i]`` at 1 in the logic of run_label's entry_resolved. An entry is resolved only when it
  is loaded, and the resolved bit is cleared at a pop, a load and a restart, so the term does not change the logic.
  The mutants check's prover did not settle it within its time.
