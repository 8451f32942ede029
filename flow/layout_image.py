# ---------------------------------------------------------------------------
# layout_image.py  Picture of a placed block with KLayout
# ---------------------------------------------------------------------------
"""layout_image.py SHAPES PICTURE (run with the Python that has klayout)

SHAPES has one rectangle a line, 'kind x0 y0 x1 y1' in database units, as
report_place.tcl writes it."""

import sys

import klayout.db as kdb
import klayout.lay as klay

COLOURS = {
    "die":      0x303030,
    "cell":     0x9db4d3,
    "flop":     0x3c8c5a,
    "gate":     0xd04040,
    "macro":    0x40506e,
    "blockage": 0xe0a030,
    "strap":    0xd8d8d8,
    "pin":      0xc02020,
}

shapes_file, picture = sys.argv[1], sys.argv[2]

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("frevo_mmu")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(COLOURS, 1)}
with open(shapes_file) as shapes:
    for line in shapes:
        kind, *box = line.split()
        top.shapes(layers[kind]).insert(kdb.Box(*map(int, box)))

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind in ("strap", "cell", "flop", "gate", "blockage", "macro", "pin", "die"):
    props = klay.LayerPropertiesNode()
    props.source = f"{list(COLOURS).index(kind) + 1}/0@1"
    props.fill_color = props.frame_color = COLOURS[kind]
    if kind == "macro":
        props.frame_color = 0xffffff
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 1000)
print(f"layout_image: wrote {picture}")
