"""Draw the routed GDS as a PNG with the platform's layer colours.

Usage: gds_picture.py FINAL.gds OUT.png LAYER_PROPERTIES.lyp
"""

import sys

import klayout.db as db
import klayout.lay as lay

WIDTH_PX = 1600


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    gds_path, png_path, lyp_path = sys.argv[1:]

    layout = db.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{gds_path}: expected one top cell, found {len(tops)}")
    box = tops[0].dbbox()
    if box.empty():
        sys.exit(f"{gds_path}: the top cell is empty")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.load_layer_props(lyp_path)
    view.max_hier()
    view.zoom_box(box)
    height_px = int(WIDTH_PX * box.height() / box.width())
    view.save_image(png_path, WIDTH_PX, height_px)
    print(f"{png_path}: {WIDTH_PX} x {height_px} pixels of {box.width():.3f} x {box.height():.3f} um")


if __name__ == "__main__":
    main()
