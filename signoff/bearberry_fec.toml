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
# Spare bits of the interface
# ----------------------------------------------------------------------------

# status bits 15:5 and 31:21 are reserved and read 0 (interface, section 6)
[[allow]]
what = "constant_output"
names = ["status[5]", "status[6]", "status[7]", "status[8]", "status[9]", "status[10]",
         "status[11]", "status[12]", "status[13]", "status[14]", "status[15]", "status[21]",
         "status[22]", "status[23]", "status[24]", "status[25]", "status[26]", "status[27]",
         "status[28]", "status[29]", "status[30]", "status[31]"]
reason = "reserved status bits, 0 by the interface's status table"

# op_data bits outside every field of the operation word are ignored (interface, section 4)
[[allow]]
what = "unread_input"
names = ["op_data[7]", "op_data[14]", "op_data[15]", "op_data[22]", "op_data[23]", "op_data[43]",
         "op_data[44]", "op_data[45]", "op_data[46]", "op_data[47]", "op_data[48]", "op_data[49]",
         "op_data[50]", "op_data[51]", "op_data[52]", "op_data[53]", "op_data[54]", "op_data[55]",
         "op_data[56]", "op_data[57]", "op_data[58]", "op_data[59]", "op_data[60]", "op_data[61]",
         "op_data[62]", "op_data[63]", "op_data[71]", "op_data[75]", "op_data[76]", "op_data[77]",
         "op_data[78]", "op_data[79]", "op_data[86]", "op_data[87]", "op_data[88]", "op_data[89]",
         "op_data[90]", "op_data[91]"]
reason = "operation word bits outside every field, ignored by the interface's operation table"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0, "fec_partition/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after placement, through the partitions' scan inputs, which the synthesized netlist ties low"
