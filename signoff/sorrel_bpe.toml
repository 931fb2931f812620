# ============================================================================
# sorrel_bpe.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/sorrel_bpe.limits.toml"
design  = "design.json"

# A layout run of its own folder is judged with -D layout=build/NAME.
[vars]
layout = "build/layout"

[files]
synth = "build/synth/sorrel_bpe.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

[[macro]]
name = "fakeram_256x128"

# Each mode names the design description whose clk period the constraints
# derive their figures from.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { DESIGN_JSON = "design.json" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { DESIGN_JSON = "design.json" }

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after global placement"

# Crossings between clk, hclk and the asynchronous compute reset

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "compute reset, asserted and released through the two-flop synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizer, so rst_n drives the compute reset directly and is timed against the shift clocks"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.req", "u_cfg_cdc.ack", "u_cfg_cdc.mirror_toggle", "u_reset_sync.u_sync_reset.chain[1]"]
reason = "configuration request, its acknowledge, the status toggle and the compute reset level, each into a bpe_sync of its own"

[[crossing]]
scheme   = "qualified"
from     = ["u_cfg_cdc.hold"]
gated_by = ["u_cfg_cdc.u_sync_req.chain[1]"]
reason   = "holding set, stable from APPLY until the acknowledge returns; the compute side loads it only on cfg_take, which follows the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_cfg_cdc.snapshot"]
gated_by = ["u_cfg_cdc.u_sync_mirror.chain[1]"]
reason   = "status snapshot, reloaded every 32 clk cycles as its toggle flips; hclk copies it only when the synchronized toggle changes"

# Inputs that the register file does not read

[[allow]]
what   = "unread_input"
names  = ["ahb_burst", "ahb_prot", "ahb_mastlock", "ahb_trans[0]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "a slave without wait states answers every burst, protection and lock type alike, trans[0] only tells SEQ from NONSEQ, and no writable field reaches above bit 24"
