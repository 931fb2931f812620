# ============================================================================
# sorrel_bpe.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/sorrel_bpe.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/sorrel_bpe.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after global placement"
