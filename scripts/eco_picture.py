#!/usr/bin/env python3
"""Picture of an ECO'd layout with the cells that the ECO added marked."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def cell_sizes(lef_files):
    sizes = {}
    name = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def placements(def_file, names):
    units = 1000.0
    found = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_file) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match and match.group(1) in names:
                name, master, x, y, orient = match.groups()
                found[name] = (master, int(x) / units, int(y) / units, orient)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--added", required=True, help="names of the added cells, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--mark", type=float, default=6.0, help="margin of each mark around its cell, um")
    args = parser.parse_args()

    with open(args.added) as added_file:
        names = {line.strip() for line in added_file if line.strip()}
    sizes = cell_sizes(args.lef)
    cells = placements(args.def_file, names)
    missing = sorted(names - set(cells))
    if missing:
        sys.exit(f"failed: {len(missing)} added cells are not placed in {args.def_file}, such as {missing[0]}")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    marks = layout.layer(999, 0)
    region = db.Region()
    for master, x, y, orient in cells.values():
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x - args.mark, y - args.mark, x + width + args.mark, y + height + args.mark)
        region.insert(box.to_itype(layout.dbu))
    top.shapes(marks).insert(region.merged())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@{index + 1}"
        if info.layer == 999:
            props.fill_color = 0xE0201B
            props.frame_color = 0xE0201B
            props.dither_pattern = 0
            props.width = 2
        else:
            # Metal3 and Metal4 in pale stipples show the wiring around the marks
            colors = {30: 0x9FB8D8, 50: 0xB9D3A8}
            props.fill_color = colors.get(info.layer, 0xC0C0C0)
            props.frame_color = colors.get(info.layer, 0xC0C0C0)
            props.dither_pattern = 5
            props.transparent = True
            props.visible = info.layer in colors
        view.insert_layer(view.end_layers(), props)
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"{len(cells)} added cells marked in {args.png}")


if __name__ == "__main__":
    main()
