# ============================================================================
# pfe.toml
# Sign-off configuration of the flat level pfe
# ============================================================================

include = "signoff/pfe.limits.toml"
design  = "design.json"
name    = "pfe-$stepping"

[vars]
stepping = "a0"

# ----------------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------------

[files]
synth = "build/synth/pfe.v"
def   = "build/pnr/$stepping/final.def"
gds   = "build/pnr/$stepping/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pfe_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"
