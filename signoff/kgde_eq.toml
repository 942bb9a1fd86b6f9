include = "signoff/kgde_eq.limits.toml"
design = "designs/kgde_eq.json"
patience = 3

[files]
synth = "build/kgde_eq/synth.v"
odb = "build/kgde_eq/final.odb"
gds = "build/kgde_eq/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/kgde_eq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/kgde_eq_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The partition is tested inside the top's bench, which holds the estimate stores
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Partition boundary: the top keeps the period less the partition's share
# of each port group, the second budget set of sdc/kgde_eq_budgets.tcl,
# each bound 10 ps under the SDC's figure for its rounding

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 1.16]
output_ns = [0.0, 1.16]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 1.76]

[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 1.16]

[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 2.36]

[[timing.port]]
name = "pref_*"
modes = ["func"]
input_ns = [0.0, 2.06]

[[timing.port]]
name = "est_*"
modes = ["func"]
output_ns = [0.0, 3.26]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.96]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 1.96]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.46]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.46]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 33.89]
output_ns = [0.0, 33.89]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 34.49]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 33.89]

[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_ns = [0.0, 35.09]

[[timing.port]]
name = "pref_*"
modes = ["shift"]
input_ns = [0.0, 34.79]

[[timing.port]]
name = "est_*"
modes = ["shift"]
output_ns = [0.0, 35.99]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 34.69]

[[timing.port]]
name = "sts_*"
modes = ["shift"]
output_ns = [0.0, 34.69]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 38.19]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 38.19]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The top releases rst_n from its own two-stage synchronizer on clk, and the
# partition times that release as a 2 ns path (sdc/kgde_eq.sdc)
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted at any time and released synchronously to clk by the top's reset synchronizer; the release is timed by set_max_delay"

[[allow]]
what = "constant_output"
names = ["est_sel"]
reason = "est_sel names the correlator of an estimate, and with CORRELATORS = 1 it is always 0"
