import re
import sys

import pya

lef_files = lefs.split()
gds_files = gds.split()
allowed = re.compile(allow_empty)

technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
# only the LEFs named here: the hand-off's abstract of this block lies beside the DEF and would
# define the top cell twice
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# cells placed from the LEF abstracts are emptied and take their layout from the kit's GDS
masters = set()
for path in lef_files:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()
for path in gds_files:
    layout.read(path)

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.name in masters and cell.is_empty() and not cell.is_top())
used = set(layout.cell(index).name for index in top.each_child_cell())
missing = [name for name in empty if name in used and not allowed.match(name)]
left_empty = [name for name in empty if name in used and allowed.match(name)]
if missing:
    print("gds: no layout for " + " ".join(missing))
    sys.exit(1)
print("gds: left empty by rule: " + " ".join(left_empty))

save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(out, save)
print("gds: wrote %s with %d cells" % (out, layout.cells()))
