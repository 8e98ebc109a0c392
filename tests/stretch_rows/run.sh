#!/usr/bin/env bash
# The testbench on the rows lit over a dense stretch of openings whose groups behind it are partly lit two in a row,
# at the core's rate, each case as a test of its own.
exec "$(dirname "$0")/../case_run.sh" "STRETCH ROWS" build/stretch_rows partly_lit_4_12_28 partly_lit_4_12_250 \
    partly_lit_8_16_28 partly_lit_8_16_500 partly_lit_5_10_0 partly_lit_5_10_400 partly_lit_10_20_28 \
    partly_lit_10_20_250
