# ============================================================================
# merge_gds.py : final DEF and cell layouts into one GDS
# ============================================================================

import sys

import pya

technology = pya.Technology()
technology.load(tech)

# Cells come in as empty placeholders and take their shapes from the kit's
# GDS. The SRAM has no GDS and stays an empty black box.
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
design = layout.top_cell()

for path in cells.split(","):
    layout.read(path)

# Library cells that the design does not use are read as extra top cells.
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = sorted(
    layout.cell(index).name
    for index in design.each_child_cell()
    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("fakeram")
)
if empty:
    print(f"merge_gds: cells without layout: {' '.join(empty[:20])}", file=sys.stderr)
    sys.exit(1)

# No time stamps, so that the same layout always gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"merge_gds: wrote {gds_file} with top cell {design.name}")
