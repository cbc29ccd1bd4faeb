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
  "_29719_",
  "_29720_",
  "_29728_",
  "_29729_",
  "_29730_",
  "_29732_",
  "_29762_",
  "_31275_",
  "_31277_",
  "_49350_",
  "_49351_",
  "_49455_",
  "_49456_",
  "_49457_",
  "_49459_",
  "_49620_",
  "_49621_",
  "_49622_",
  "_49623_",
  "_49624_",
  "_49626_",
  "_49627_",
  "_49628_",
  "_49629_",
  "_50205_",
  "_50206_",
  "_50207_",
  "_50208_",
  "_50210_",
  "eco1__30275_",
  "eco1__30276_",
]
reason = "the burst erasure adds the 8 ERASE_THR registers under the configuration gate and the sequencer's last-burst registers under its own gate, so only these sinks are new to the tree. The listed gates fed the old early trigger, mask set and position-3 uses, and are removed because nothing reads them once their loads move to the patched logic"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
