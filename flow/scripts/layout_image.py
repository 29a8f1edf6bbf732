"""Writes a PNG picture of a level's final GDS: the layout as KLayout draws it, every layer at its
default colour, the whole die in view.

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
box = view.active_cellview().cell.dbbox()
height = max(1, int(round(width * box.height() / box.width())))
view.save_image_with_options(picture, width, height, 0, 0, 0, box, False)
print(f"{picture}: {width} x {height} px of {layout_file}")
