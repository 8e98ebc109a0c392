Run mutants-03: a cy case for bank 1 and the reasoning behind survivor 22
========================================================================

Mutants-03 took the two survivors that pixdepth-01's draw added (8 and 22) on the RTL of 95ed133, which it does not
change.

Survivor 8
----------

Mutant 8 sticks the generate of bit 16 at 0 where the first level of the carry tree joins it with bit 17, in the
below_3 comparator of the first radix-4 step of bank 1's cy divider. The operands enter the tree two bits above the
carry in, so bit 16 is bit 14 of the partial and of 3d. The comparator then misses partial >= 3d exactly when the
partial and 3d agree above bit 14, the partial has bit 14 set and 3d has it clear, and the partial's lower 14 bits
are below those of 3d. The digit is then 2 in place of 3, and the remainder stays above the divisor.

The partial is below 4d, so the first such case needs an area above 4,096 pixels. With an area from 4,097 to 5,461,
3d is below 2**14, and every partial from 2**14 to 4d shows the mutant. The last digit's partial is four times
y_sum mod area, so there a blob of two rows needs a whole lit row, and a blob of three rows does not. No case of the bench
has such a blob in bank 1, since big_blob holds its area at 0xFFFF and is the first close after its resets, in
bank 0.

The new case cy_bank (5 rows, 2,560 beats) lights a dot on row 0, which closes first and takes bank 0, and a blob
on rows 1 to 3 of 1,000, 3,000 and 600 pixels under aperture 9. Its area is 4,600 and its y sum 8,800, so the
remainder before the last digit is 4,200 and the last digit's first step compares 16,800 against 13,800. cy is 30
sixteenths of a row (1.875) and the aperture's is 32, so the record's offset_y is -2. With the mutant the last hex
digit is 11 in place of 14 and cy is 27, so offset_y reads -5. The case runs in the labels run, after big_blob.

The mutant was applied by hand to a scratch copy of the RTL, as a parameter that drops the term in g_cy[1]'s first
step alone, and the bench built on it (Verilator at -O1). cy_bank fails there as its own test and in the labels
run::

   BENCH FAIL at 51875.989 ns (core cycle 5965): case cy_bank: 2 results, 2 expected, 1 missing, 1 unexpected
     missing: 0003fffee8a14c9900008211f8000009 (last row 3, area 4600, apertures 9/0)
     unexpected: 0003fffbe8a14c9900008211f8000009 (last row 3, area 4600, apertures 9/0)

Survivor 22
-----------

Mutant 22 takes the write side's reset off the second flop of bit 1 of the pixel FIFO's read pointer synchronizer.
In the mutated netlist the flop keeps its D input from the first stage and loads it at every clk_pix edge, reset or
not. The reasoning below covers every legal input, and no case was added.

- While the write side is in reset the first stage is 0, so the first clk_pix edge in reset loads 0, the value the
  reset would have given, and from then on the two designs hold the same state.
- The ACE interface asks for a pulse of at least 50 ns with both clocks running. Under a pixel reset the write side
  is reset from the assertion over at least three clk_pix edges, and under a core reset alone from clk_pix edge 2 or 3
  after the assertion to edge 2 or 3 after the release, which takes at least one edge in between.
- Before that edge the flop can hold a stale 1, but it feeds only full. full compares the write pointer with the
  synchronized read pointer whose top two bits are inverted, and in reset both are 0, so full is low whatever bit 1
  holds.

The prover did not settle it within its time, so it stays a survivor.

Checks
------

``signoff run signoff/ace.toml --only lock,design,bench,coverage,mutants -j 2`` on cores 0 to 2::

   PASS  bench        16 of 16 items passed, 249 s
   PASS  coverage     3 of 3 items passed, 254 s
   PASS  mutants      2 of 2 items passed, 962 s
   all: 90 %, 27 of 30 caught; control: 85 %, 17 of 20 caught
   figures: bench_row_cycles=512 bench_result_latency=10 rtl_simulation_s=28.3

=============================  ===============================  ===============================
figure                         pixdepth-01                      mutants-03
=============================  ===============================  ===============================
lines, branches                99.35%, 99.06%                   99.35%, 99.06%
mutants, all and control       26 of 30, 17 of 20               27 of 30, 17 of 20
survivors                      4, 8, 22, 23, 97, 103, 108       4, 22, 23, 97, 103, 108
rtl_simulation_s               25.2                             28.3 (24.8 in make bench)
=============================  ===============================  ===============================

ECO 2's model sets bit 21 of cy_bank's second record, as it does in big_blob's, so ECO 2's model patch now holds the
case's records as that model writes them. make eco-cases-check passes for both ECOs, and ``make ci-eco1`` and ``make ci-eco2`` (lock,
design and bench of each copy, on cores 0 to 2) pass 16 of 16 runs each.

The draw is pixdepth-01's, since the RTL is unchanged. Mutant 8 is now caught by the labels run, which fails on
cy_bank with offset_y 0xFFFB in place of 0xFFFE (mutants/runs/8.log of the check). make cases-check passes with the
new case.

The bench's 28.3 s there were measured while a scratch bench build ran on the same three cores. make bench alone
afterwards (``make bench CORES=2`` on cores 1 and 2) passed 16 of 16 runs with rtl_simulation_s=24.8, against 25.2
in pixdepth-01, so the case's cost is within the spread of the machine's load. cy_bank adds 2,560 beats behind one
double reset to the labels run, which now sends 228,352 beats in 49 case passes.

Not done
--------

- No make ci and no make signoff were run, nor the label release, lone-latency and stretch rows targets.
- The scratch mutant was written by hand from the mutated netlist's text, and only the labels run and cy_bank alone
  were run on it.
- Survivor 22 is reasoned, not proven, and no run asserts a reset without clock edges, which the interface rules
  out.
