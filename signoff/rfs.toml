include = "signoff/rfs.limits.toml"
design = "design.json"
# About 100,000 cells flat: every tool gets three times its usual time-out.
patience = 3

[files]
synth = "build/rfs/results/asap7/rfs/base/1_2_yosys.v"
odb = "build/rfs/final/rfs.odb"
gds = "build/rfs/final/rfs.gds"

# FROZEN INTERFACE
[frozen]
start = "signoff/rfs_release_1_4_interface.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision B keeps release 1.4's ports, pins, pin order and outline, since the SoC holds that abstract"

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

# CROSSINGS
# The APB bridge carries each access between pclk and clk by a four-phase handshake: request and
# command into clk, acknowledge and response back into pclk, each bit through a two-flop
# synchronizer. The command and response words are held still while their request or
# acknowledge is high and are read a cycle after that level is seen (Logbook-RFS plan, Clocks,
# modes and resets; Logbook-RFS interface, Registers and Resets).
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge", "u_apb_bridge.command", "u_apb_bridge.request", "u_apb_bridge.response", "u_reset_sync.u_sync.q"]
reason = "four-phase request and acknowledge with their held command and response words, and the clk domain's reset state seen in pclk, each bit through two flops"

# Each asynchronous reset enters its domain only through its two-flop reset synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.stage"]
reason = "rst_n is asynchronous to clk and reaches only the first stage of the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_preset_sync.u_sync.stage"]
reason = "presetn is asynchronous to pclk and reaches only the first stage of the pclk reset synchronizer"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]"]
reason = "every read fetches one 64-byte line, so the address is line-aligned and its six low bits are 0"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["pu_data[123]", "pu_data[124]", "pu_data[125]", "pu_data[126]", "pu_data[127]"]
reason = "descriptor bits 127 to 123 are reserved and ignored (Logbook-RFS interface, Descriptor)"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "an error response is 2 or 3, so bit 1 alone decides; OKAY and EXOKAY are taken alike"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every read is a two-beat burst, and the miss slot counts its own beats"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts an access in the setup phase on apb_psel and ends it with apb_pready; the access phase adds nothing it needs"
