kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.299

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 38.461
uncertainty_ns = [0.05, 1.154]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 17.0]
output_ns = [0.0, 17.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "blk_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "rf_*"
modes = ["func"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

[[goal]]
figure = "bench_max_decode_latency"
max = 1200

[[goal]]
figure = "bench_max_equalize_cycles"
max = 249

[[goal]]
figure = "bench_max_decode_cycles"
max = 799

[[goal]]
figure = "die_area_um2"
min = 1887000
max = 1888100

[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 9.60
