# ---------------------------------------------------------------------------
# layout_image.py  Picture of a placed or routed block
# ---------------------------------------------------------------------------
"""layout_image.py SHAPES PICTURE [GDS] (run with the Python that has klayout)

SHAPES has one rectangle a line, 'kind x0 y0 x1 y1' in database units, as
report_place.tcl and report_route.tcl write it. With GDS, the routing of the
top cell on M2 to M7 is drawn over it."""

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
    "wire_low": 0xb8c4d8,
    "wire_mid": 0x5a8fc8,
    "wire_top": 0xe09a3a,
    "new":      0xd020c0,
}

# GDS layer of each routing layer, and its group in the picture
ROUTING = {20: "wire_low", 30: "wire_low", 40: "wire_low",
           50: "wire_mid", 60: "wire_mid", 70: "wire_top"}

shapes_file, picture = sys.argv[1], sys.argv[2]
gds_file = sys.argv[3] if len(sys.argv) > 3 else None

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("frevo_mmu")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(COLOURS, 1)}
with open(shapes_file) as shapes:
    for line in shapes:
        kind, *box = line.split()
        top.shapes(layers[kind]).insert(kdb.Box(*map(int, box)))

# The supply grid is left out: M2 rails are the only M2 shapes longer than
# 20 um, and M5 straps (0.12 um) and the M6 pads of the via stacks (0.054 um)
# are wider than any signal wire.
if gds_file:
    routed = kdb.Layout()
    routed.read(gds_file)
    routed_top = routed.top_cell()
    for number, kind in ROUTING.items():
        index = routed.find_layer(number, 0)
        if index is None:
            continue
        for shape in routed_top.shapes(index).each():
            box = shape.dbbox()
            width, length = sorted((box.width(), box.height()))
            if width > 0.05 or (number == 20 and length > 20.0):
                continue
            top.shapes(layers[kind]).insert(box.to_itype(layout.dbu))

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind in ("strap", "cell", "flop", "gate", "blockage", "macro",
             "wire_low", "wire_mid", "wire_top", "new", "pin", "die"):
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
