import os
import sys

import klayout.db as db

top = os.environ["TOP"]
tech = db.Technology()
tech.load(os.environ["LYT"])
options = tech.load_layout_options
options.lefdef_config.lef_files = os.environ["LEFS"].split()

layout = db.Layout()
layout.read(os.environ["DEF"], options)

# the cells keep only their names, and the gds files fill them
for cell in layout.each_cell():
    if cell.name != top and not cell.name.startswith("VIA"):
        cell.clear()
for gds in os.environ["CELL_GDS"].split():
    layout.read(gds)

# partitions replace their own cells, which hold the same library cells
replace = db.LoadLayoutOptions()
replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in os.environ.get("PARTITION_GDS", "").split():
    layout.read(gds, replace)

# only what the design uses
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

# the reader places a mirrored block at its DEF location by its origin, not by its outline,
# so each block moves until its outline starts there
top_cell = final.cell(top)
for instance in list(top_cell.each_inst()):
    box = instance.dbbox()
    if box.empty() or instance.cell.child_cells() == 0:
        continue
    location = instance.dcplx_trans.disp
    shift = db.DVector(location.x - box.left, location.y - box.bottom)
    if shift.x or shift.y:
        instance.transform(db.DTrans(shift))
        print(f"{instance.cell.name} at {location.x:.3f} {location.y:.3f} moved by {shift.x:.3f} {shift.y:.3f}")

allowed = tuple(os.environ.get("ALLOW_EMPTY", "").split()) or ("\0",)
empty = sorted({cell.name for cell in final.each_cell() if cell.is_empty()})
missing = [name for name in empty if not name.startswith(allowed)]
if missing:
    print("Error: cells without layout: " + " ".join(missing[:20]))
    sys.exit(1)
if len(final.top_cells()) != 1:
    print("Error: top cells " + " ".join(cell.name for cell in final.top_cells()))
    sys.exit(1)
print("cells without layout, as allowed: " + " ".join(empty))

# no time stamps, so that a layout built again gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
final.write(os.environ["OUT"], save)
print(f"{top}: {final.cells()} cells written to {os.environ['OUT']}")
