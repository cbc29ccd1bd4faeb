include = ["signoff/pchd.limits.toml", "signoff/$variant.toml"]
name = "pchd-$variant"

[vars]
variant = "base"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pchd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pchd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement, and the RTL ties the scan outputs low"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "fe_rst_n"]
reason = "in scan shift the reset ports bypass their synchronizers and drive the clears directly, while the tester holds them still"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "fe_rst_n", "u_pkt_rd.queue_ready"]
reason = "each reset port, and the packet reader's queue-clear handshake into the front-end reset, asserts asynchronously and is released through a two-stage reset synchronizer in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fe_if.buf_full", "u_pkt_rd.buf_free"]
reason = "burst buffer full and free states cross as toggles, one two-stage synchronizer each"
