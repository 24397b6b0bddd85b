# Routed DEF merged with the layouts of its cells into one GDS
# (klayout -rd: routed, out, map, lefs, cells, empty)
import os
import re
import sys

import pya

# The LEF and GDS files are given with their full paths, since the reader
# counts others from the DEF's folder, where the vias and macros would then
# go missing with only a warning.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(map)
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(name) for name in lefs.split()]
config.macro_layout_files = [os.path.abspath(name) for name in cells.split()]
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(routed, options)
top = layout.top_cell()

# Every cell placed must have come with its layout.
allowed = re.compile(empty) if "empty" in globals() and empty else None
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        missing.append(cell.name)
if missing:
    print("gds: no layout for %d cells, such as %s" % (len(missing), missing[0]), file=sys.stderr)
    sys.exit(1)

# Pin shapes and their labels, counted for the log
labels = 0
for info in layout.layer_infos():
    if info.datatype == 25:
        labels += top.shapes(layout.layer(info)).size()
print("gds: top %s, %d cells, %d pin labels" % (top.name, layout.cells(), labels))

layout.write(out)
