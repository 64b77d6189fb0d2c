# klayout -zz -r flow/common/stream.py -rd design=TOP -rd placed=DEF -rd tech=LYT
#   -rd lefs="..." -rd cells="GDS ..." -rd allow_empty=REGEX -rd out=GDS
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(placed, options)
top = layout.cell(design)

# the cells that DEF and LEF gave become placeholders, which the GDS files fill
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True

# a cell that is already drawn keeps its first layout: the std cells inside a
# partition's GDS are the library's own
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cells.split():
    layout.read(path, merge)

# the design alone, without the unused cells of the libraries
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# no cell may stay empty but the macros that have no layout
permitted = re.compile(allow_empty) if allow_empty else None
missing = []
for cell in result.each_cell():
    if cell.name != design and cell.is_empty():
        if permitted and permitted.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            missing.append(cell.name)
if missing:
    print(f"stream: no layout for {', '.join(sorted(missing))}")
    sys.exit(1)

result.write(out)
print(f"stream: wrote {out}")
