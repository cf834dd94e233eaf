include = "signoff/rfs.limits.toml"
design = "design.json"

[files]
synth = "build/rfs/results/asap7/rfs/base/1_2_yosys.v"
odb = "build/rfs/final/rfs.odb"
gds = "build/rfs/final/rfs.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/rfs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rfs_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the sixteen chains stitched by location after global placement"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every read is one 64-byte line in two 32-byte beats of an incrementing burst"
