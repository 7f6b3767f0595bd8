import os
import klayout.lay as lay

# METAL COLOURS
# Routed layout on a dark background: M2 to M7 in their own colours, the M8 and M9 grid as hatched
# grey, and the cells left out.
colours = {20: 0x5060ff, 30: 0x40c040, 40: 0xe0c020, 50: 0xe06020, 60: 0xc040c0, 70: 0x40e0e0, 80: 0x808080, 90: 0xb0b0b0}

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["IMAGE_GDS"], False)
view.clear_layers()
for number, colour in colours.items():
    layer = lay.LayerPropertiesNode()
    layer.source = f"{number}/0@1"
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 1 if number >= 80 else 0
    layer.transparent = number >= 80
    view.insert_layer(view.end_layers(), layer)
view.max_hier()
view.zoom_fit()
# IMAGE_SIZE sets width and height in pixels, for example "640 460" for the README's picture.
width, height = (int(value) for value in os.environ.get("IMAGE_SIZE", "1600 1150").split())
view.save_image(os.environ["IMAGE_FILE"], width, height)
