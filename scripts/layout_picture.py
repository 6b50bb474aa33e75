# =============================================================================
# layout_picture.py
# Picture of a layout GDS for the documents
# =============================================================================

# klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd png=PNG [-rd width=PIXELS]

import klayout.lay as lay

width = int(globals().get("width", "1200"))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"layout_picture: {png}, {width} x {height} pixels")
