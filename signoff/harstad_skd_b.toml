# ============================================================================
# harstad_skd_b.toml  --  sign-off configuration of revision B
# ============================================================================

include = ["signoff/harstad_skd_b.limits.toml", "signoff/harstad_skd_b.bumps.toml"]
design  = "design.json"
patience = 3

# ---------------------------------------------------------------- files
# The synthesized netlist is revision A's after scan insertion, written
# from A's global placement by flow/harstad_skd_b/netlist.tcl.
[vars]
build     = "build/harstad_skd_b"
reference = "build/harstad_skd"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ---------------------------------------------------------------- revision A
[frozen]
start  = "$reference/6_final.odb"
keep   = ["logic", "pins", "pin_order"]
reason = "revision B keeps revision A's logic and every west, north and south port at A's coordinates; only the east edge moves"

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/harstad_skd.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "synthesis"
reason = "revision A's flow swapped the scan flops and stitched the eight chains before B's netlist was taken, so the chains are already in it"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, so the low bit of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.sync_stage1_reg"]
modes  = ["func"]
reason = "the core reset pin is sampled by a two-stage synchroniser that asserts and releases the core reset on clk"

[[crossing]]
scheme = "reset"
from   = ["axil_rst_n"]
to     = ["u_axil_reset_sync.sync_stage1_reg"]
modes  = ["func"]
reason = "the AXI4-Lite reset pin is sampled by a two-stage synchroniser on clk, ahead of the divided AXI4-Lite clock"
