import re

import pya

# the platform's technology gives the layer map and what the DEF reader
# draws; the LEF files are named in full, because the technology names them
# relative to a folder of its own
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

# every placed cell takes its drawn layout by name from the given files (the
# kit's cells, and at the top the partitions' streams), never its LEF
# abstract; only the cells that match the empty pattern may have none, and
# an empty pattern allows none. The batch mode of KLayout ends with 0 on
# sys.exit with a message, so faults are raised.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = cells.split()

layout = pya.Layout()
layout.read(design_def, options)

top = layout.cell(design)
if top is None:
    raise RuntimeError(f"gds: no top cell {design} in the DEF")

allowed = re.compile(empty) if empty else None
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if allowed is None or not allowed.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    raise RuntimeError("gds: cells without layout: " + " ".join(sorted(missing)[:20]))

layout.write(out)
print(f"gds: wrote {out}, {sum(1 for _ in top.each_inst())} instances in {design}, {layout.cells()} cells")
