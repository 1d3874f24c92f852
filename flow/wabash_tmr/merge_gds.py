# Slice layout into the top's GDS
import re
import sys

import pya

# Read the top, then the slice over it. Cells of the same name are replaced
# by the slice's: the empty slice cell gets its layout, and the kit's cells
# and vias that both files hold are the same.
layout = pya.Layout()
layout.read(top_gds)
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(slice_gds, options)

# Check for one top cell and no empty cell but the SRAM, which has no layout
# in the kit and is taken as its LEF pins
tops = [cell.name for cell in layout.top_cells()]
if tops != ["wabash_tmr"]:
    print(f"merge_gds: top cells {tops}, expected wabash_tmr alone")
    sys.exit(1)
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not re.match(r"fakeram", cell.name)]
if empty:
    print(f"merge_gds: empty cells {empty}")
    sys.exit(1)
slice_cell = layout.cell("tmr_slice")
print(f"merge_gds: tmr_slice holds {slice_cell.child_instances()} instances, {len(list(layout.each_cell()))} cells in all")

layout.write(out_gds)
print(f"merge_gds: wrote {out_gds}")
