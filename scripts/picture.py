import os

import pya

gds_path = os.environ["GDS"]
png_path = os.environ["PNG"]
width = int(os.environ.get("WIDTH", "800"))

# M1 to M6, each layer drawn over the ones below it
LAYERS = [
    ("M1", 19, 0x404060, 0),
    ("M2", 20, 0x2e8b57, 2),
    ("M3", 30, 0xc04040, 2),
    ("M4", 40, 0xd09020, 2),
    ("M5", 50, 0x9050d0, 2),
    ("M6", 60, 0x30b0c0, 3),
]

view = pya.LayoutView()
view.load_layout(gds_path, False)
view.clear_layers()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

for name, number, colour, pattern in LAYERS:
    layer = pya.LayerPropertiesNode()
    layer.source = f"{number}/0@1"
    layer.name = name
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = pattern
    view.insert_layer(view.end_layers(), layer)

outline = pya.LayerPropertiesNode()
outline.source = "235/0@1"
outline.frame_color = 0xffffff
outline.dither_pattern = 1
outline.width = 2
view.insert_layer(view.end_layers(), outline)

# cells to mark (lines of name, cell, x and y in um), drawn as filled boxes over the rest
marks = os.environ.get("MARKS")
if marks:
    layout = view.active_cellview().layout()
    top = layout.top_cell()
    marked = layout.layer(900, 0)
    for line in open(marks):
        name, cell_name, x, y = line.split()
        cell = layout.cell(cell_name)
        size = cell.dbbox() if cell else pya.DBox(0, 0, 0.2, 0.27)
        top.shapes(marked).insert(pya.DBox(float(x), float(y), float(x) + size.width(), float(y) + size.height()))
    mark = pya.LayerPropertiesNode()
    mark.source = "900/0@1"
    mark.fill_color = 0xffffff
    mark.frame_color = 0xffffff
    mark.dither_pattern = 0
    view.insert_layer(view.end_layers(), mark)

# picture of the die, or of a box of it given as x0 y0 x1 y1 in um, as wide as asked
die = view.active_cellview().layout().top_cell().dbbox()
if os.environ.get("BOX"):
    die = pya.DBox(*[float(value) for value in os.environ["BOX"].split()])
height = round(width * die.height() / die.width())
view.save_image_with_options(png_path, width, height, 0, 0, 0, die, False)
print(f"{png_path}: {width} x {height} px")
