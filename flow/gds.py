# GDS of tsf_slice

import os
import re
import sys

import klayout.db as db

def_file = os.environ["DEF_IN"]
gds_file = os.environ["GDS_OUT"]
lef_files = [os.environ[name] for name in ("TECH_LEF", "STDCELL_LEF", "SRAM_LEF")]
cell_layouts = os.environ["CELL_GDS"].split()

# Read the routed DEF through the kit's layer map, with pins on their pin datatype and labels
config = db.LEFDEFReaderConfiguration()
config.map_file = os.environ["LAYER_MAP"]
config.lef_files = lef_files
config.produce_cell_outlines = False
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}, {top.child_instances()} instances")

# Put the drawn cells and macros in place of their LEF views
with open(def_file) as stream:
    text = stream.read()
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
placed = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
drawn = set()
for path in cell_layouts:
    library = db.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
    layout.read(path, merge)
    print(f"gds: merged {path}")

# Stop on any placed cell that no layout draws
missing = sorted(placed - drawn)
if missing:
    sys.exit(f"gds: {len(missing)} placed cells have no drawn layout, such as {', '.join(missing[:5])}")

# Keep the top cell and what it places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(gds_file)
print(f"gds: wrote {gds_file}, {len(placed)} kinds of cell")
