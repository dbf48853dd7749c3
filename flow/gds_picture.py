"""Draw the routed GDS as a PNG with the platform's layer colours.

Usage: gds_picture.py FINAL.gds OUT.png LAYER_PROPERTIES.lyp
"""

import sys

import klayout.db as db
import klayout.lay as lay

WIDTH_PX = 1600
# M4 to M7 only: the lower layers hide the routing, and M8 and M9 hold only the grid
SHOWN_LAYERS = {40: 0x2e86c1, 50: 0xc0392b, 60: 0x27ae60, 70: 0xe67e22}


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
    shown = 0
    node = view.begin_layers()
    while not node.at_end():
        props = node.current()
        visible = props.source_layer in SHOWN_LAYERS and props.source_datatype == 0
        props.visible = visible
        if visible:
            props.fill_color = SHOWN_LAYERS[props.source_layer]
            props.frame_color = SHOWN_LAYERS[props.source_layer]
            props.dither_pattern = 0
            props.transparent = True
            shown += 1
        view.set_layer_properties(node, props)
        node.next()
    if not shown:
        sys.exit(f"{lyp_path}: none of the layers {sorted(SHOWN_LAYERS)} is defined")
    view.max_hier()
    view.zoom_box(box)
    height_px = int(WIDTH_PX * box.height() / box.width())
    view.save_image(png_path, WIDTH_PX, height_px)
    print(f"{png_path}: {WIDTH_PX} x {height_px} pixels of {box.width():.3f} x {box.height():.3f} um")


if __name__ == "__main__":
    main()
