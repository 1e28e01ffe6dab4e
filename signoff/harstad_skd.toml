# ============================================================================
# harstad_skd.toml  --  sign-off configuration of revision A
# ============================================================================

include = "signoff/harstad_skd.limits.toml"
design  = "design.json"
patience = 3

# ---------------------------------------------------------------- files
[vars]
build = "build/harstad_skd"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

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
stage  = "layout"
reason = "scan flops are swapped in and stitched into eight chains by the flow after the floorplan and after global placement"
