import os
import sys

import pya


def fail(message):
    print(message, flush=True)
    sys.exit(1)


tech_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
technology = pya.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))

# The cells, the SRAMs and the partition come from their own GDS, never
# from their LEF shapes. The partition's GDS holds its routed layout, so
# every copy of it carries its cells, SRAMs and wires.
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
    fail(f"{source_def} holds no cell {design}")

empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if not cell.name.startswith("VIA_") and cell.is_empty():
        empty.append(cell.name)
if empty:
    fail(f"cells without a layout: {' '.join(sorted(empty))}")

block = layout.cell(block_name)
if block is None or block.is_empty():
    fail(f"no layout of {block_name} in the merged GDS")
copies = sum(1 for instance in top.each_inst() if instance.cell.name == block_name)
block_cells = sum(1 for _ in block.each_child_cell())
print(f"{copies} copies of {block_name}, each with {block_cells} child cells")

# The kit's two SRAM layouts share leaf cells by name, and the partition's
# GDS brings them again, so a second copy of a cell is read under a new name
# ($1). Each such copy must match the first in outline and shape counts.
def outline(cell):
    counts = tuple(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return (cell.bbox(), counts, cell.child_instances())


mismatched = []
renamed = 0
for cell in list(layout.each_cell()):
    if "$" not in cell.name:
        continue
    renamed += 1
    first = layout.cell(cell.name.split("$")[0])
    if first is None or outline(first) != outline(cell):
        mismatched.append(cell.name)
if mismatched:
    fail(f"cells read twice with different layouts: {' '.join(sorted(mismatched)[:20])}")
print(f"{renamed} cells read twice, each the same as its first copy")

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
# The decks read a port from its text on datatype 25 and its shape on
# datatype 2. Where the map left only the drawn shape on datatype 0, the
# shapes under the text are copied to datatype 2.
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
    fail(f"ports without a label: {' '.join(unlabelled)}")
print(f"{len(ports)} ports labelled, {copied} pin shapes copied to datatype 2")

# no time stamps, so an unchanged layout streams to the same bytes
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(target_gds, save)
print(f"wrote {target_gds}")
