include = "signoff/ldpc_top.limits.toml"
design = "design.json"
patience = 4

# ENGINE VIEWS
# The routed engine's views by default. An early run before the engine is routed points all three at the
# placed engine's SS view with -D.
[vars]
engine_ss = "build/flow/ldpc_engine/abstract/ldpc_engine_ss.lib"
engine_tt = "build/flow/ldpc_engine/abstract/ldpc_engine_tt.lib"
engine_ff = "build/flow/ldpc_engine/abstract/ldpc_engine_ff.lib"

[files]
synth = "build/flow/ldpc_top/1_synth.v"
odb = "build/flow/ldpc_top/6_final.odb"
gds = "build/flow/ldpc_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ldpc_top.sdc", "constraints/ldpc_top_driver.sdc", "constraints/ldpc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_top.sdc", "constraints/ldpc_top_driver.sdc", "constraints/ldpc_top_shift.sdc"]

# SCAN PORTS AND SHIFT-MODE BUDGETS
[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 30]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 30]

[[timing.port]]
name = ["llr_*"]
modes = ["shift"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "ldpc_engine"
lef = "build/flow/ldpc_engine/abstract/ldpc_engine.lef"
gds = "build/flow/ldpc_engine/6_final.gds"
lib = { slow = "$engine_ss", typical = "$engine_tt", fast = "$engine_ff" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_reg_bridge.acknowledge"]
reason = "the four-phase request and acknowledge levels pass sync_2ff each way"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.request_write", "u_reg_bridge.request_index", "u_reg_bridge.request_wdata", "u_reg_bridge.core_rdata"]
reason = "held while the request or acknowledge is up, and taken under a clock gate that the synchronized level enables"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous resets, asserted at once and released through reset_sync"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "reg_rst_n"]
reason = "test_mode bypasses the reset synchronizers in the shift mode"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# POWER
[power]
mode = "func"
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
