design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/pchd.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# Cases beyond the bench's twelve runs
[[extra_bench]]
top = "pchd_tb"
files = ["build/eco2/src/tb/pchd_tb.sv"]
plusargs = ["+test=estimator_reset +cases=build/eco2/src/tests/cases", "+test=fe_pulse +cases=build/eco2/src/tests/cases"]

[frozen]
start = "build/eco1/final.def"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
except = [
  "u_cfg.erase_thr*",
  "u_seq.last_equalized*",
  "u_seq.att_last*",
  # Gates that the burst-erasure script removes, as its reports/removed_cells.txt lists them
  "_29718_",
  "_29719_",
  "_29993_",
  "_47143_",
  "_47144_",
  "_47263_",
  "_47264_",
  "_47265_",
  "_47276_",
  "_47277_",
  "_47281_",
  "_47441_",
  "_47442_",
  "_47443_",
  "_47444_",
  "_47445_",
  "_47446_",
  "_47447_",
  "_47448_",
  "_48036_",
  "_48037_",
  "_48038_",
  "_48039_",
  "_48040_",
  "eco1__29924_",
  "rebuffer8572",
]
reason = "the burst erasure adds the 8 ERASE_THR registers under the configuration gate and the sequencer's last-burst registers under its own gate, so only these sinks are new to the tree. The listed gates fed the old early trigger, mask set and position-3 uses, and are removed because nothing reads them once their loads move to the patched logic"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
