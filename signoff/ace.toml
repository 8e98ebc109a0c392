include = ["signoff/ace.limits.toml", "signoff/ace.sources.toml", "signoff/ace.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/ace.v"
odb = "build/flow_back/final/ace.odb"
gds = "build/flow_back/final/ace.gds"

[[fault]]
patch = "tests/faults/slow_row.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "rec_empty"
patch = "tests/faults/rec_empty.patch"
fails = "bench:run/test=latency"

[[fault]]
name = "reload_no_reset"
patch = "tests/faults/reload_no_reset.patch"
command = "tests/xcheck/run.sh"
says = "XCHECK FAIL"
