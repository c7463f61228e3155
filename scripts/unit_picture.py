import sys

import klayout.db as db
import klayout.lay as lay

# UNITS AND COLOURS
colours = {
    "macro": 0xb0b0b0,
    "u_rx_capture": 0x1f77b4,
    "u_rx_fifo": 0x17becf,
    "u_capture_banks": 0x2ca02c,
    "u_residual": 0x8c564b,
    "u_broadcast": 0xe377c2,
    "u_cancel": 0xd62728,
    "u_sequencer": 0xff7f0e,
    "u_cmd_decoder": 0x9467bd,
    "u_result_port": 0xbcbd22,
    "u_clock_reset": 0x000000,
    "top": 0x7f7f7f,
}

# READ BOXES
boxes_file, png_file = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = {}
die = None
with open(boxes_file) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "die":
            die = db.Box(*[int(value) for value in fields[1:]])
            continue
        unit = fields[0] if fields[0] in colours else "top"
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(db.Box(*[int(value) for value in fields[1:]]))
if die is None:
    sys.exit("no die line in " + boxes_file)
outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(db.Box(die.left, die.bottom, die.right, die.top))

# PICTURE
view = lay.LayoutView()
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "units"
for unit, layer in sorted(layers.items(), key=lambda item: item[0] == "macro"):
    info = layout.get_info(layer)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colours[unit]
    props.frame_color = colours[unit]
    props.dither_pattern = 0
    props.name = unit
    view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = "100/0@1"
props.frame_color = 0x000000
props.dither_pattern = 1
props.name = "die"
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(png_file, 1000, 520)
