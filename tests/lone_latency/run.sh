#!/usr/bin/env bash
# The testbench on the lone closes behind a row end's joins and merges and behind the runs of its last groups,
# each case as a test of its own, since the sign-off bench has no run to spare for them.
exec "$(dirname "$0")/../case_run.sh" "LONE LATENCY" build/lone_latency lone_join_end lone_join_end_core \
    lone_group_end lone_group_end_core lone_pair_end lone_pair_end_core \
    lone_merge_end lone_merge_end_core lone_group_sweep lone_group_sweep_core lone_pair_sweep lone_pair_sweep_core \
    lone_merge_sweep lone_merge_sweep_core
