design = "build/eco3/design.json"

[files]
synth = "build/eco3/synth/pchd.v"
def = "build/eco3/final.def"
gds = "build/eco3/final.gds"

# Cases beyond the bench's twelve runs
[[extra_bench]]
top = "pchd_tb"
files = ["build/eco3/src/tb/pchd_tb.sv"]
plusargs = ["+test=estimator_reset +cases=build/eco3/src/tests/cases", "+test=fe_pulse +cases=build/eco3/src/tests/cases"]

# Metal-only change on the layout of ECO 2
[frozen]
start = "build/eco2/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "ECO 3 only moves the data pin of the existing status[18] register from its tie cell to the Fire result, so no cell, place, clock sink or supply layer changes and no spare flop is taken onto the tree"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
