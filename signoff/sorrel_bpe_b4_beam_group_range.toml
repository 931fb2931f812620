# ============================================================================
# sorrel_bpe_b4_beam_group_range.toml : sign-off of the BEAM_GROUP range ECO
# ============================================================================

# The ECO layout is judged against its base layout and the patched sources:
# the bench of the patched copy, its design description and the reference
# netlist synthesized from it.
include = "signoff/sorrel_bpe_b4.limits.toml"
design  = "$src/design_b4.json"

[vars]
base = "build/sorrel_bpe_b4/layout"
fix  = "build/sorrel_bpe_b4/eco/beam_group_range"
src  = "build/sorrel_bpe_b4/eco/beam_group_range/src"

[files]
synth = "$fix/synth/sorrel_bpe_b4.v"
def   = "$fix/layout/final.def"
gds   = "$fix/layout/final.gds"

# Metal only: every cell of the base layout in its place, fill included, and
# the pins, ports and outline
[frozen]
start  = "$base/final.def"
keep   = ["base_layers", "pins", "ports", "outline"]
reason = "a metal-only ECO reconnects spare cells and reroutes only the nets that it touches"

# ECO goals
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Every net that the patch stage routes again is named by the spare patch,
# neighbours included. A named neighbour may come back on its old tracks.
[[goal]]
figure = "nets_rerouted"
max    = 32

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
