design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/pchd.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

[frozen]
start = "build/eco1/final.def"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
except = [
  "u_cfg.erase_thr*",
  "u_seq.last_equalized*",
  "u_seq.att_last*",
]
reason = "the burst erasure adds the 8 ERASE_THR registers under the configuration gate and the sequencer's last-burst registers under its own gate, so only these sinks are new to the tree"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
