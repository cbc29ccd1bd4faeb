design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/pchd.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

# Cases beyond the bench's twelve runs
[[extra_bench]]
top = "pchd_tb"
files = ["build/eco1/src/tb/pchd_tb.sv"]
plusargs = ["+test=estimator_reset +cases=build/eco1/src/tests/cases", "+test=fe_pulse +cases=build/eco1/src/tests/cases"]

[frozen]
start = "build/flow/final.def"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
except = [
  "u_cfg.page_thr*",
  "u_bbuf0.rd_data*",
  "u_bbuf1.rd_data*",
]
reason = "the false-page guard adds the 16 PAGE_THR registers and the burst-buffer capture bits 7 to 4 that they load from, which the base design had dropped as unread; each joins a free leaf of its clock gate, so only these sinks are new to the tree"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
