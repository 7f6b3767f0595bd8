import os
import re
import klayout.db as db
import klayout.lay as lay

# UNIT COLOURS
colours = {
    "u_solver.gen_bank": 0x00a0e0,
    "u_solver.gen_lane": 0xe05050,
    "u_solver.u_matrix_loader": 0xe0a000,
    "u_solver.u_reciprocal": 0x8040c0,
    "u_solver": 0xf08080,
    "u_correlator": 0x40b040,
    "u_recovery": 0x2060c0,
    "u_preamble": 0x60c0c0,
    "u_ingress": 0x204080,
    "u_sequencer": 0x606060,
    "u_stream_rx": 0x909090,
    "u_status_tx": 0xb0b0b0,
    "u_fifo_in": 0xc060a0,
    "u_fifo_out": 0xc060a0,
    "physical": 0xf4f4f4,
    "other": 0xdcdcdc,
}

# With IMAGE_MARKERS, a detailed-route report is drawn over the cells in red, and every unit but the
# banks is grey. A marker is drawn at least 1 um wide, so that a single one shows.
markers_file = os.environ.get("IMAGE_MARKERS")
if markers_file:
    colours = {unit: (colour if unit == "u_solver.gen_bank" else 0xd8d8d8) for unit, colour in colours.items()}
    colours["marker"] = 0xe00000

# BOXES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("wadmal_acq")
layers = {}
for index, unit in enumerate(colours):
    layers[unit] = (index + 1, layout.layer(index + 1, 0))
outline = layout.layer(100, 0)
with open(os.environ["IMAGE_BOXES"]) as boxes:
    for line in boxes:
        fields = line.split()
        if fields[0] == "die":
            width, height = float(fields[1]), float(fields[2])
            top.shapes(outline).insert(db.DBox(0, 0, width, height))
            continue
        x0, y0, x1, y1 = map(float, fields[1:])
        top.shapes(layers[fields[0]][1]).insert(db.DBox(x0, y0, x1, y1))
if markers_file:
    with open(markers_file) as report:
        corners = re.findall(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\)", report.read())
    for corner in corners:
        x0, y0, x1, y1 = map(float, corner)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        top.shapes(layers["marker"][1]).insert(db.DBox(min(x0, x - 0.5), min(y0, y - 0.5), max(x1, x + 0.5), max(y1, y + 0.5)))
    print(f"{len(corners)} markers drawn")

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for unit, (number, _) in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colours[unit]
    properties.frame_color = colours[unit]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "100/0@1"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], int(os.environ.get("IMAGE_WIDTH", "1120")), int(os.environ.get("IMAGE_HEIGHT", "800")))
