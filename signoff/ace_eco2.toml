include = ["signoff/ace.limits.toml", "signoff/ace.sources.toml", "signoff/ace.common.toml"]
design = "build/eco/eco2/design.json"

[files]
synth = "build/eco/eco2/synth/ace.v"
odb = "build/eco/eco2/final/ace.odb"
gds = "build/eco/eco2/final/ace.gds"

[frozen]
start = "build/flow_back/final/ace.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_blob_acc.u_mem_feature_hi.rd_data[52]*", "u_blob_acc.u_mem_feature_hi.rd_data[53]*",
  "u_blob_acc.u_mem_feature_hi.rd_data[54]*",
  "u_blob_acc.held_rec[116]*", "u_blob_acc.held_rec[117]*", "u_blob_acc.held_rec[118]*",
  "u_blob_acc.mem_wr_data[116]*", "u_blob_acc.mem_wr_data[117]*", "u_blob_acc.mem_wr_data[118]*",
  "u_blob_acc.resp_rec[116]*", "u_blob_acc.resp_rec[117]*", "u_blob_acc.resp_rec[118]*",
  "u_blob_match.g_bank[0].bridge_q*", "u_blob_match.g_bank[1].bridge_q*",
  "u_blob_match.g_bank[0].count_q*", "u_blob_match.g_bank[1].count_q*",
  "u_res_tx.entry_0[20]*", "u_res_tx.entry_0[21]*", "u_res_tx.entry_0[22]*",
  "u_res_tx.entry_1[20]*", "u_res_tx.entry_1[21]*", "u_res_tx.entry_1[22]*",
]
reason = "feature bits 118:116 and result bits 22:20 were constant in the base, so synthesis left out their registers: the feature macro's read register, the held, victim (named after mem_wr_data) and response records, blob_match's bridge and aperture_count, and both result FIFO entries. ECO 2 adds these 21 registers, and each joins an existing clock leaf of its register group as a new sink"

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
