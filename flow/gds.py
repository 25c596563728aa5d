# GDS merge

import fnmatch
import subprocess
import sys

import klayout.db as db


def setting(name):
    script = f"source {config}\nputs [join ${name} \\n]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.split()


# Read the DEF with every cell left empty, to be filled from the kit's GDS
tech = db.Technology()
tech.load(setting("klayout_tech")[0])
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = setting("tech_lef") + setting("cell_lefs") + setting("macro_lefs")
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}")

# Fill the cells from the kit's GDS
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in setting("cell_gds"):
    layout.read(gds, options)
    print(f"merged {gds}")

# Stop on an empty cell that should have a layout
allowed = setting("empty_gds_cells")
used = [layout.cell(index) for index in top.each_child_cell()]
empty = [cell.name for cell in used if cell.is_empty() or cell.bbox().empty()]
missing = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in allowed)]
if missing:
    print(f"ERROR: no layout for {len(missing)} cells, the first {missing[0]}")
    sys.exit(1)
print(f"{len(used)} cells placed, {len(empty)} left as black boxes: {' '.join(sorted(empty))}")

# Write the top cell and what it uses
save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"wrote {gds_file}")
