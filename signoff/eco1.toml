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
  # Bits 7 to 4 of each burst buffer's capture register; the other 28 of each are in the base
  "u_bbuf0.rd_data[4]$_DFFE_PP0P_",
  "u_bbuf0.rd_data[5]$_DFFE_PP0P_",
  "u_bbuf0.rd_data[6]$_DFFE_PP0P_",
  "u_bbuf0.rd_data[7]$_DFFE_PP0P_",
  "u_bbuf1.rd_data[4]$_DFFE_PP0P_",
  "u_bbuf1.rd_data[5]$_DFFE_PP0P_",
  "u_bbuf1.rd_data[6]$_DFFE_PP0P_",
  "u_bbuf1.rd_data[7]$_DFFE_PP0P_",
]
reason = "the false-page guard adds the 16 PAGE_THR registers and bits 7 to 4 of each burst buffer's capture register, which they load from and which the base design had dropped as unread; each joins a free leaf of its clock gate, so only these 24 sinks are new to the tree"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
