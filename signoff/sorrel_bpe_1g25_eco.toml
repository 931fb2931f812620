# ============================================================================
# sorrel_bpe_1g25_eco.toml : sign-off of a metal-only ECO on the speed grade
# ============================================================================

# Included files cannot override one another, so the block's own
# configuration is repeated here with the files of the ECO layout. Another
# patch is judged with -D eco=build/eco/NAME.
include = "signoff/sorrel_bpe_1g25.limits.toml"
design  = "design_1g25.json"

[vars]
base = "build/sorrel_bpe_1g25/layout"
eco  = "build/sorrel_bpe_1g25/eco/rehearsal_sorrel_bpe_1g25"

[files]
synth = "build/sorrel_bpe_1g25/synth/sorrel_bpe.v"
def   = "$eco/final.def"
gds   = "$eco/final.gds"

# A metal-only change keeps every cell of the base layout in its place, fill
# included, and the pins, ports and outline.
[frozen]
start  = "$base/final.def"
keep   = ["base_layers", "pins", "ports", "outline"]
reason = "a metal-only ECO reconnects spare cells and reroutes only the nets that it touches"

[[macro]]
name = "fakeram_256x128"

# Each mode names the design description whose clk period the constraints
# derive their figures from.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { DESIGN_JSON = "design_1g25.json" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { DESIGN_JSON = "design_1g25.json" }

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
