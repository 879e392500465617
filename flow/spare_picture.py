#!/usr/bin/env python3
"""Draw the spare clusters of a routed DEF, and the spares that a revision uses, as a PNG."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--used", help="file of the spare instances in use, one a line")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    used = set()
    if args.used:
        used = {line.strip() for line in open(args.used) if line.strip()}

    # Read the die, the macros' places and every spare's place
    text = open(args.def_file).read()
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not die:
        sys.exit(f"spare_picture: no DIEAREA in {args.def_file}")
    x1, y1, x2, y2 = (int(value) for value in die.groups())
    components = re.findall(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not components:
        sys.exit(f"spare_picture: no placed components in {args.def_file}")

    sizes = {}
    for lef in args.lef:
        for block in re.split(r"^MACRO ", open(lef).read(), flags=re.M)[1:]:
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block, re.M)
            if size:
                sizes[block.split()[0]] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    free = layout.layer(3, 0)
    taken = layout.layer(4, 0)
    top.shapes(outline).insert(db.Box(x1, y1, x2, y2))

    # Mark each spare with a square large enough to see at the picture's scale
    mark = (x2 - x1) // args.width * 3
    counts = {"free": 0, "used": 0}
    for name, master, x, y in components:
        x, y = int(x), int(y)
        if master.startswith("sky130_sram"):
            if master not in sizes:
                sys.exit(f"spare_picture: no size for {master}; name its LEF with --lef")
            width, height = sizes[master]
            top.shapes(macros).insert(db.Box(x, y, x + width, y + height))
        elif name.startswith("spare_"):
            layer = taken if name in used else free
            counts["used" if name in used else "free"] += 1
            top.shapes(layer).insert(db.Box(x, y, x + mark, y + mark))
    missing = used - {name for name, _, _, _ in components}
    if missing:
        sys.exit(f"spare_picture: {len(missing)} used spares are not in the DEF, such as {sorted(missing)[0]}")

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for layer, colour, fill in ((outline, 0x000000, False), (macros, 0x9a9a9a, True), (free, 0x2a6fdb, True), (taken, 0xe0301e, True)):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0 if fill else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (y2 - y1) / (x2 - x1))
    view.save_image(args.out, args.width, height)
    print(f"spare_picture: {counts['free']} free and {counts['used']} used spares drawn in {args.out}")


if __name__ == "__main__":
    main()
