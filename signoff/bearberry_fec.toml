# bearberry_fec: the slot's top level, as implemented by the project flow.

include = "signoff/bearberry_fec.limits.toml"
design = "design.json"

# Partition views; -D partition_views=FOLDER points at another build
[vars]
partition_views = "build/partition_flow"

[files]
synth = "build/top_flow/1_synth.v"
odb = "build/top_flow/6_final.odb"
gds = "build/top_flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/bearberry_fec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bearberry_fec.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fec_partition"
lef = "$partition_views/fec_partition.lef"
gds = "$partition_views/fec_partition.gds"
lib = { slow = "$partition_views/fec_partition_slow.lib", typical = "$partition_views/fec_partition_typical.lib", fast = "$partition_views/fec_partition_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after placement"
