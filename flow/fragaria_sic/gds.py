import re
import sys

import pya

# inputs, given with -rd: the routed DEF, the KLayout technology, the LEF
# files, the layouts of the cells and partitions, the output and the cells
# that may stay empty
def_file = def_file
technology_file = technology
lef_files = lefs.split()
layout_files = layouts.split()
gds_file = output
allowed_empty = re.compile(allow_empty) if allow_empty else None

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.macro_layout_files = layout_files
config.read_lef_with_def = False

# every placed cell takes its drawn layout from the given files, never its
# LEF abstract
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# a cell without a layout stops the merge, unless it may be empty
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if allowed_empty is None or not allowed_empty.fullmatch(cell.name):
            empty.append(cell.name)
if empty:
    print("error: no layout for cells " + " ".join(sorted(empty)))
    sys.exit(1)

layout.write(gds_file)
print("wrote %s: top cell %s, %d cells" % (gds_file, top.name, layout.cells()))
