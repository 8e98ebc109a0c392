include = ["signoff/ace.limits.toml", "signoff/ace.sources.toml", "signoff/ace.common.toml"]
design = "build/eco/eco1/design.json"

[files]
synth = "build/eco/eco1/synth/ace.v"
odb = "build/eco/eco1/final/ace.odb"
gds = "build/eco/eco1/final/ace.gds"

[frozen]
start = "build/flow_back/final/ace.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# ECO SIZE
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized"
max = 250

# 1% of the 89,662 instances (macros and antenna cells included, no fillers) of route-12's final database, the
# [frozen] start
[[goal]]
figure = "cells_moved"
max = 896
