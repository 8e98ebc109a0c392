#!/usr/bin/env bash
# The testbench on the cases whose closed labels must come back in time with res_ready high, each case as a test of
# its own (by default the three label_release cases, which no run of the sign-off bench takes).
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
    cases=(label_release_pitch_9 label_release_pitch_4 label_release_core)
fi
exec "$(dirname "$0")/../case_run.sh" "LABEL RELEASE" build/label_release "${cases[@]}"
