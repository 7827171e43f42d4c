# ============================================================================
# fec_partition.toml : sign-off of the fec_partition hardened partition
# ============================================================================

include = "signoff/fec_partition.limits.toml"
design = "designs/fec_partition.json"

[files]
synth = "build/partition_flow/synth.v"
odb = "build/partition_flow/final.odb"
gds = "build/partition_flow/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/fec_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_partition.shift.sdc"]

# Scan flops, chains and their ports are stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# Port budgets from the plan's partition port budgets: both sides of every crossing registered
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.3]             # the top's 2.0 ns and its buffer tree
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.150]
output_ns = [-0.025, 0.080]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
