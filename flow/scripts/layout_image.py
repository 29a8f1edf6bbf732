"""Writes a PNG picture of a level's final GDS: the routing layers M2 to M9 as KLayout draws them at
their default colours, the whole die in view (the cell layers below would cover the routing).

usage: $PYTHON_EXE flow/scripts/layout_image.py LAYOUT.gds PICTURE.png WIDTH_PX
"""
import sys

import klayout.db as db
import klayout.lay as lay

layout_file, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_file, True)
view.max_hier()
# GDS layer numbers of M2 to M9 in the kit's layer map.
ROUTING = {20, 30, 40, 50, 60, 70, 80, 90}
it = view.begin_layers()
while not it.at_end():
    node = it.current()
    node.visible = node.source_layer in ROUTING
    it.next()
box = view.active_cellview().cell.dbbox()
height = max(1, int(round(width * box.height() / box.width())))
view.save_image_with_options(picture, width, height, 0, 0, 0, box, False)
print(f"{picture}: {width} x {height} px of {layout_file}")
