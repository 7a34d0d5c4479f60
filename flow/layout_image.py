# ============================================================================
# layout_image.py : small PNG of a placed layout in KLayout
# ============================================================================

import os

import pya

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placed")

# Drawing order: first listed on top
style = {
    "pin": (4, 0xd00000, 0),
    "spare": (6, 0x00a040, 0),
    "blockage": (3, 0xe08000, 1),
    "macro": (2, 0x4070c0, 0),
    "cell": (1, 0xa0a0a0, 0),
    "die": (5, 0x000000, 1),
}
layers = {kind: picture.layer(number, 0) for kind, (number, _, _) in style.items()}

with open(os.environ["IMAGE_BOXES"]) as boxes:
    for line in boxes:
        kind, x0, y0, x1, y1 = line.split()
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if kind in ("pin", "spare"):
            box = box.enlarged(5000, 5000)
        canvas.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.show_layout(picture, False)
view.select_cell(canvas.cell_index(), 0)
view.clear_layers()
for kind, (number, color, pattern) in style.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 900, 580)
