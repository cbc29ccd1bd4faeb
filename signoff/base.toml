design = "design.json"

[files]
synth = "build/synth/pchd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Cases beyond the bench's twelve runs
[[extra_bench]]
top = "pchd_tb"
files = ["tb/pchd_tb.sv"]
plusargs = ["+test=estimator_reset", "+test=fe_pulse"]
