import os
import sys

import pya

tech_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
technology = pya.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))

# The cells and SRAMs come from the kit's GDS, never from their LEF shapes.
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(tech_dir, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = lef_files.split()
config.macro_layout_files = cell_layouts.split()
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(source_def, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{source_def} holds no cell {design}")

empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if not cell.name.startswith("VIA_") and cell.is_empty():
        empty.append(cell.name)
if empty:
    sys.exit(f"cells without a layout: {' '.join(sorted(empty))}")

# port names from the DEF
ports = set()
with open(source_def) as text:
    in_pins = False
    for line in text:
        words = line.split()
        if words[:1] == ["PINS"]:
            in_pins = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif in_pins and words[:1] == ["-"]:
            ports.add(words[1])

# pin shapes and labels
# LVS reads a port from its text on datatype 25 and its shape on datatype 2.
# Where the map left only the drawn shape on datatype 0, the shapes under the
# text are copied to datatype 2.
labelled = set()
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 25:
        continue
    texts = layout.layer(info)
    drawn = layout.layer(info.layer, 0)
    pin = layout.layer(info.layer, 2)
    for shape in list(top.shapes(texts).each()):
        if not shape.is_text():
            continue
        labelled.add(shape.text_string)
        spot = pya.Box(shape.text_pos, shape.text_pos)
        if any(True for _ in top.shapes(pin).each_touching(spot)):
            continue
        for under in list(top.shapes(drawn).each_touching(spot)):
            top.shapes(pin).insert(under)
            copied += 1
unlabelled = sorted(ports - labelled)
if unlabelled:
    sys.exit(f"ports without a label: {' '.join(unlabelled)}")
print(f"{len(ports)} ports labelled, {copied} pin shapes copied to datatype 2")

# no time stamps, so an unchanged layout streams to the same bytes
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(target_gds, save)
print(f"wrote {target_gds}")
