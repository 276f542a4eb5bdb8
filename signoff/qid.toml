# =============================================================================
# qid.toml : sign-off configuration of the qid block
# =============================================================================

include = "signoff/qid.limits.toml"
design  = "design.json"
patience = 3

# -----------------------------------------------------------------------------
# Built files
# -----------------------------------------------------------------------------

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/qid_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/qid_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sram/fakeram7_64x28.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# -----------------------------------------------------------------------------
# Ports the specification leaves untimed in func
# -----------------------------------------------------------------------------

# scan_en = 0 deselects every scan input in func, so scan_in only needs some
# delay for the constraint checks.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.1]
