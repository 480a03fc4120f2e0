# ------------------------------------------------------------------------------
# l2c_bank.toml  --  Quedgeley-L2C bank sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/l2c_bank.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"
