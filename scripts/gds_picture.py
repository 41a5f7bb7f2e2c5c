#!/usr/bin/env python3
import sys
import klayout.lay as lay

gds, png = sys.argv[1:3]
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Cell-level layers are left out, since at this scale they only tint the
# picture. M4 to M7 are filled, the M9 mesh is drawn in outline over them,
# and the cell outlines show the partitions and the SRAMs.
styles = {
    (40, 0): (0x2040a0, 0), (50, 0): (0x207040, 0),
    (60, 0): (0x40c0ff, 0), (70, 0): (0xff50ff, 0),
    (90, 0): (0x909090, 1), (235, 0): (0xffff00, 1),
}
for node in list(view.each_layer()):
    key = (node.source_layer, node.source_datatype)
    node.visible = key in styles
    if key in styles:
        color, dither = styles[key]
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = dither
        node.width = 2 if key == (235, 0) else 1
view.zoom_fit()
view.save_image(png, 900, 320)
