import os
import re
import klayout.db as db
import klayout.lay as lay

# Router markers over the placed cells: banks blue, other cells grey, markers red (drawn at least
# 1 um wide so that single markers show).
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("wadmal_acq")
cells = layout.layer(1, 0)
banks = layout.layer(2, 0)
markers = layout.layer(3, 0)
outline = layout.layer(100, 0)

with open(os.environ["IMAGE_BOXES"]) as boxes:
    for line in boxes:
        fields = line.split()
        if fields[0] == "die":
            top.shapes(outline).insert(db.DBox(0, 0, float(fields[1]), float(fields[2])))
            continue
        box = db.DBox(*map(float, fields[1:]))
        top.shapes(banks if fields[0] == "u_solver.gen_bank" else cells).insert(box)

count = 0
with open(os.environ["IMAGE_MARKERS"]) as report:
    for match in re.finditer(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\)", report.read()):
        x0, y0, x1, y1 = map(float, match.groups())
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        top.shapes(markers).insert(db.DBox(min(x0, x - 0.5), min(y0, y - 0.5), max(x1, x + 0.5), max(y1, y + 0.5)))
        count += 1
print(f"{count} markers drawn")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, colour in ((1, 0xd8d8d8), (2, 0x00a0e0), (3, 0xe00000)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "100/0@1"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], 1120, 800)
