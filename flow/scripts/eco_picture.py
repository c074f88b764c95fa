import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]

# The cells that the ECO added are far smaller than a pixel, so each is drawn as a ring around its place.
MARK_UM = 12

groups = {
    "front end A": ("u_adc_a", "u_nco_a", "u_mixer_a", "u_cic_i_a", "u_cic_q_a"),
    "front end B": ("u_adc_b", "u_nco_b", "u_mixer_b", "u_cic_i_b", "u_cic_q_b"),
    "phase path": ("u_cordic_vector", "u_unwrap_a", "u_unwrap_b", "u_decimator_a", "u_decimator_b",
                   "u_drift_a", "u_drift_b"),
    "alignment and residual": ("u_align_loop", "u_residual_out", "u_segment_writer"),
    "spectrum engine": ("u_spectrum_engine",),
    "memory wrappers": ("u_segment_ram", "u_bank0_ram", "u_bank1_ram", "u_twiddle_ram", "u_window_ram",
                        "u_acc_aa_ram", "u_acc_bb_ram", "u_acc_re_ram", "u_acc_im_ram"),
    "register file and control": ("u_apb_regfile", "u_cdc_bundle", "u_cdc_access", "u_cdc_snapshot",
                                  "u_core_control", "u_reset_control", "u_clock_control"),
    "memory": ("memory",),
}
colors = {
    "front end A": 0x1f77b4, "front end B": 0x17becf, "phase path": 0x2ca02c,
    "alignment and residual": 0xbcbd22, "spectrum engine": 0xd62728, "memory wrappers": 0xff7f0e,
    "register file and control": 0x9467bd, "memory": 0x404040, "clock tree and repair cells": 0xb0b0b0,
    "cells added by the ECO": 0x000000,
}
group_of = {unit: name for name, units in groups.items() for unit in units}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("canakkale_pns")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(colors)}
outline = layout.layer(100, 0)
counts = Counter()
with open(boxes) as text:
    for line in text:
        unit, *numbers = line.split()
        x0, y0, x1, y1 = map(int, numbers)
        if unit == "die":
            top.shapes(outline).insert(db.Box(x0, y0, x1, y1))
            continue
        if unit == "added":
            counts["cells added by the ECO"] += 1
            x, y, mark = (x0 + x1) // 2, (y0 + y1) // 2, MARK_UM * 1000
            ring = db.Region(db.Box(x - mark, y - mark, x + mark, y + mark)) - \
                db.Region(db.Box(x - mark // 2, y - mark // 2, x + mark // 2, y + mark // 2))
            top.shapes(layers["cells added by the ECO"]).insert(ring)
            continue
        group = group_of.get(unit, "clock tree and repair cells")
        counts[group] += 1
        top.shapes(layers[group]).insert(db.Box(x0, y0, x1, y1))

# legend east of the die, a swatch and the group's name for each colour
die = top.bbox()
label = layout.layer(101, 0)
generator = db.TextGenerator.default_generator()
step = die.height() // (len(colors) + 1)
size = step * 6 // 10
x = die.right + die.width() // 25
for index, name in enumerate(colors):
    y = die.top - (index + 1) * step
    top.shapes(layers[name]).insert(db.Box(x, y, x + size, y + size))
    text = generator.text(name, layout.dbu, size * layout.dbu * 0.8)
    top.shapes(label).insert(text.moved(x + size * 3 // 2, y + size // 10))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer + 1}/0"
    properties.source_layer_index = layer
    properties.fill_color = colors[name]
    properties.frame_color = colors[name]
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
text_layer = lay.LayerPropertiesNode()
text_layer.source_layer_index = label
text_layer.fill_color = 0x000000
text_layer.frame_color = 0x000000
text_layer.dither_pattern = 0
view.insert_layer(view.end_layers(), text_layer)
frame = lay.LayerPropertiesNode()
frame.source_layer_index = outline
frame.frame_color = 0x000000
frame.dither_pattern = 1
view.insert_layer(view.end_layers(), frame)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1300, 600)
for name in colors:
    print(f"{name}: {counts[name]} instances")
