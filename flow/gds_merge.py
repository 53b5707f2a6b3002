import fnmatch
import sys

import pya

# Variables come from klayout -rd NAME=VALUE.
# pylint: disable=undefined-variable
def_file = design_def
out_file = design_gds
lef_files = lefs.split()
gds_files = cell_gds.split()
empty_allowed = allow_empty.split()

# DEF WITH THE KIT'S LAYER MAP
# The technology's own LEF paths count from the DEF's folder, so the LEF
# files are given here in full. Without them the signal vias are lost.
tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# A placed cell holds only its LEF abstract. Cells that the kit's GDS has are
# emptied and filled with their own layout. The vias that the DEF defines
# are cells of their own and stay as read.
libraries = []
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

top_index = top.cell_index()
filled = set()
for library in libraries:
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top_index or source.name in filled:
            continue
        target.clear()
        target.copy_tree(source)
        filled.add(source.name)

# Macros without a layout are left as empty cells.
unexpected = []
for inst in top.each_inst():
    name = inst.cell.name
    if name in filled or name.startswith("VIA_"):
        continue
    if any(fnmatch.fnmatch(name, pattern) for pattern in empty_allowed):
        inst.cell.clear()
    elif name not in unexpected:
        unexpected.append(name)
if unexpected:
    print(f"ERROR cells without a layout: {' '.join(sorted(unexpected))}")
    sys.exit(1)

layout.write(out_file)
print(f"wrote {out_file}: {len(filled)} cell layouts from the kit")
