# GDS merge of a routed level

import fnmatch
import os
import sys

import pya

build = globals()["build"]
level = globals()["level"]
pnr_dir = os.path.join(build, level, "pnr")

# read the inputs that the finishing stage listed
inputs = {"layer_map": [], "lef": [], "gds": [], "black_box": []}
with open(os.path.join(pnr_dir, "merge_inputs.txt")) as handle:
    for line in handle:
        kind, value = line.split(None, 1)
        inputs[kind].append(value.strip())
lefs = inputs["lef"]
layouts = inputs["gds"]
black_boxes = inputs["black_box"]

# read the routed design with the kit's layer map, the cells as empty shells
technology = pya.Technology()
technology.load(inputs["layer_map"][0])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.path.join(pnr_dir, "final.def"), options)
print("merge: read %s with %d abstracts" % (os.path.join(pnr_dir, "final.def"), len(lefs)), flush=True)

# Fill the shells from the cell and block layouts. A partition's layout holds
# the kit's cells again, so a cell that is filled already keeps its first copy.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in layouts:
    layout.read(path, gds_options)
    print("merge: read %s" % path, flush=True)

# copy the design alone, and refuse any cell left empty that is not a black box
top = layout.cell(level)
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(level)
merged_top.copy_tree(top)
missing = []
for cell in merged.each_cell():
    if cell.cell_index() != merged_top.cell_index() and cell.is_empty():
        if not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in black_boxes):
            missing.append(cell.name)
if missing:
    print("merge: no layout for %s" % ", ".join(sorted(missing)), flush=True)
    sys.exit(1)

out = os.path.join(pnr_dir, "final.gds")
merged.write(out)
print("merge: wrote %s, %d cells" % (out, merged.cells()), flush=True)
