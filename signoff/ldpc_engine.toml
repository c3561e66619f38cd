include = "signoff/ldpc_engine.limits.toml"
design = "designs/ldpc_engine.json"
patience = 2

[files]
synth = "build/flow/ldpc_engine/1_synth.v"
odb = "build/flow/ldpc_engine/6_final.odb"
gds = "build/flow/ldpc_engine/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ldpc_engine.sdc", "constraints/ldpc_engine_driver.sdc", "constraints/ldpc_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_engine.sdc", "constraints/ldpc_engine_driver.sdc", "constraints/ldpc_engine_shift.sdc"]

# PORT BUDGETS
# The top launches and captures every engine port in channel flops beside the engine and keeps half the period.
# scan_en and test_mode are static in both modes and carry no budget.
[[timing.port]]
name = ["disp_*", "ret_*", "sts_*", "rst_n", "scan_in*", "scan_out*"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 18

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "kept in the engine's port list of the plan; the engine's reset arrives already synchronized from the top, so there is no synchronizer for test_mode to bypass"
