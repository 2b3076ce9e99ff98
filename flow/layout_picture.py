import re
import sys

import klayout.db as db
import klayout.lay as lay

data_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# units first, in the order of the datapath, then the cells that belong to no unit
groups = [
    ("u_ingress", "#1f77b4"),
    ("u_translate", "#ff7f0e"),
    ("u_payload", "#2ca02c"),
    ("u_write_issue", "#d62728"),
    ("u_scoreboard", "#9467bd"),
    ("u_signal", "#8c564b"),
    ("u_event", "#e377c2"),
    ("u_completion", "#17becf"),
    ("hold", "#ffd92f"),
    ("spare", "#ff1493"),
    ("clock", "#000000"),
    ("other", "#b0b0b0"),
]
labels = {
    "hold": "hold buffers",
    "spare": "spare cells",
    "clock": "clock tree",
    "other": "other cells",
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layer = {name: layout.layer(index, 0) for index, (name, colour) in enumerate(groups)}
outline = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
clock_wire = layout.layer(102, 0)
text_layer = layout.layer(103, 0)

die = core = None
macros = []
with open(data_file) as lines:
    for line in lines:
        fields = line.split()
        if fields[0] == "die":
            die = db.Box(*map(int, fields[1:5]))
        elif fields[0] == "core":
            core = db.Box(*map(int, fields[1:5]))
        elif fields[0] == "macro":
            macros.append((fields[1], db.Box(*map(int, fields[3:7]))))
        elif fields[0] == "bin":
            top.shapes(layer[fields[1]]).insert(db.Box(*map(int, fields[2:6])))
        elif fields[0] == "clock":
            x1, y1, x2, y2 = map(int, fields[1:5])
            top.shapes(clock_wire).insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], 350))

if die is None or core is None:
    sys.exit(f"{data_file}: no die or core area")

top.shapes(outline).insert(die)
top.shapes(outline).insert(core)



# labels are drawn as polygons, so that they scale and turn with the layout
glyphs = db.TextGenerator.default_generator()


def label(text, x, y, height, upright=False):
    region = glyphs.text(text, layout.dbu, height / 0.7)
    box = region.bbox()
    if upright:
        region.transform(db.Trans(db.Trans.R90, 0, 0))
        box = region.bbox()
        region.move(x - box.center().x, y - box.center().y)
    else:
        region.move(x - box.left, y - box.center().y)
    top.shapes(text_layer).insert(region)


# memories by the instance name below the unit, read upwards because they are tall and narrow
def memory_label(name):
    parts = [part for part in name.split(".")[2:] if part != "u_macro" and not re.fullmatch(r"g_\d+x\d+", part)]
    index = "".join(re.findall(r"\[\d+\]", ".".join(parts)))
    return re.sub(r"^[ug]_", "", parts[-1]) + index


for name, box in macros:
    top.shapes(macro_layer).insert(box)
    label(memory_label(name), box.center().x, box.center().y, 2.6, upright=True)

# legend under the die, four entries a row
columns = 4
step = die.width() // columns
swatch = 3000
legend_rows = (len(groups) + columns - 1) // columns
for index, (name, colour) in enumerate(groups):
    x = die.left + (index % columns) * step + 1000
    y = die.bottom - 8000 - (index // columns) * 6000
    top.shapes(layer[name]).insert(db.Box(x, y, x + swatch, y + swatch))
    label(labels.get(name, name), x + swatch + 1500, y + swatch // 2, 3.0)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()


def style(index, fill, frame, dither, line_width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{index}/0@1"
    node.fill_color = int(fill.lstrip("#"), 16)
    node.frame_color = int(frame.lstrip("#"), 16)
    node.dither_pattern = dither
    node.width = line_width
    view.insert_layer(view.end_layers(), node)


view.clear_layers()
for index, (name, colour) in enumerate(groups):
    style(index, colour, colour, 0, 0)
style(101, "#ffffff", "#303030", 0, 2)
style(100, "#000000", "#000000", 1, 2)
style(102, "#000000", "#000000", 0, 0)
style(103, "#000000", "#000000", 0, 0)

bottom = die.bottom - 9000 - legend_rows * 6000
area = db.DBox(die.left * layout.dbu - 2, bottom * layout.dbu, die.right * layout.dbu + 2,
               die.top * layout.dbu + 2)
height = int(round(width * area.height() / area.width()))
view.save_image_with_options(png_file, width, height, 0, 0, 0, area, False)
