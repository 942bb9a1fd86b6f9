include = "signoff/kgde_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/kgde_top/synth.v"
odb = "build/kgde_top/final.odb"
gds = "build/kgde_top/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/kgde_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/kgde_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "kgde_eq"
lef = "build/kgde_eq/final/kgde_eq.lef"
gds = "build/kgde_eq/final.gds"
lib = { slow = "build/kgde_eq/final/kgde_eq_slow.lib", typical = "build/kgde_eq/final/kgde_eq_typ.lib", fast = "build/kgde_eq/final/kgde_eq_fast.lib" }

# Budgets in shift as in func, so that shift timing is no easier at the pins
[[timing.port]]
name = ["rx*"]
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["tx*", "fit_*"]
modes = ["func", "shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["pilot*"]
modes = ["shift"]
output_ns = [0.0, 3.6]

# Scan pins from the tester: half a cycle in func, half the shift period in shift
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.635]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.635]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released by two-stage synchronizers"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Ring node crossings. The request and acknowledge toggles pass two-stage
# synchronizers; every data word is held while its handshake is in flight
# and taken on the synchronized toggle.
[[crossing]]
scheme = "synchroniser"
from = ["copy_ack_reg", "copy_request_reg", "load_ack_reg", "load_request_reg", "read_ack_reg", "read_request_reg", "reload_request_reg"]
reason = "request and acknowledge toggles of the ring handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.synced_reg"]
to = ["u_ring.u_sample_reset_sync.stage1_reg"]
reason = "the sample domain's synchronized reset, a level that the ring node reads through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["read_data[*]_reg"]
to = ["u_ring.reply[*]_reg"]
reason = "held while its handshake is in flight and taken on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["config_sweep[*]_reg", "u_sweep.run_reg"]
to = ["shadow_sweep[*]_reg"]
reason = "held while its handshake is in flight and taken on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["config_port[*]_reg"]
to = ["shadow_port[*]_reg"]
reason = "held while its handshake is in flight and taken on the synchronized toggle"

[[crossing]]
scheme = "static"
from = ["u_eq*.est_sel"]
to = ["est_sel[*]_reg"]
reason = "est_sel is constant 0 at CORRELATORS = 1"

[[crossing]]
scheme = "qualified"
from = ["shadow_sweep[*]_reg"]
to = ["config_sweep[*]_reg", "u_sweep.run_reg"]
reason = "held while its handshake is in flight and taken on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["shadow_port[*]_reg"]
to = ["config_port[*]_reg"]
reason = "held while its handshake is in flight and taken on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["read_address[*]_reg"]
reason = "held while its handshake is in flight and taken on the synchronized toggle"

