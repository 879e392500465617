#!/usr/bin/env python3
"""Placement density by tile, and where each unit landed, from a placed DEF; with PNG maps."""
import argparse
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_floorplan import PHYSICAL, read_def, read_sizes  # noqa: E402

COLOURS = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48), (145, 30, 180),
           (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128), (170, 110, 40)]


def write_png(path, pixels, width, height):
    """Write rows of RGB tuples as an 8-bit PNG."""
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def unit_of(name):
    head = name.split(".")[0]
    if head.startswith(("u_", "clk", "scan")):
        return head if head.startswith("u_") else "clock and scan"
    return "unnamed"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tile", type=float, default=50.0)
    parser.add_argument("--scale", type=int, default=12, help="pixels a tile")
    parser.add_argument("--rounds", type=int, default=4, help="rounds of giving unnamed cells their neighbours' unit")
    parser.add_argument("--density-png")
    parser.add_argument("--units-png")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    design = read_def(args.def_file)
    die = design["die"]
    columns = int((die[2] - die[0]) // args.tile) + 1
    rows = int((die[3] - die[1]) // args.tile) + 1
    print(f"density: {args.def_file}, tiles of {args.tile:g} um, {columns} x {rows}")

    # Row area of each tile: the free area that cells can take
    free = defaultdict(float)
    row_height = 2.72
    for x1, y, x2 in design["rows"]:
        column = int(x1 // args.tile)
        while column * args.tile < x2:
            left, right = max(x1, column * args.tile), min(x2, (column + 1) * args.tile)
            free[(column, int(y // args.tile))] += max(0.0, right - left) * row_height
            column += 1

    # Give each cell without a unit in its name the unit that most of its neighbours on its nets have
    label = {name: unit_of(name) for name in design["components"]}
    cells_of_net = {net: [inst for inst, _ in terms if inst in label] for net, terms in design["nets"].items()}
    nets_of_cell = defaultdict(list)
    for net, cells in cells_of_net.items():
        if len(cells) <= 64:
            for inst in cells:
                nets_of_cell[inst].append(net)
    for _ in range(args.rounds):
        changed = {}
        for name, unit in label.items():
            if unit.startswith("u_") or unit == "clock and scan":
                continue
            votes = defaultdict(int)
            for net in nets_of_cell[name]:
                for other in cells_of_net[net]:
                    if other != name and label[other].startswith("u_"):
                        votes[label[other]] += 1
            if votes:
                changed[name] = max(votes.items(), key=lambda item: item[1])[0]
        label.update(changed)

    # Cell area by tile and unit
    used = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    spread = defaultdict(list)
    missing = set()
    for name, (master, x, y, _) in design["components"].items():
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if width * height > 10000 or PHYSICAL.search(master):
            continue
        tile = (int((x + width / 2) // args.tile), int((y + height / 2) // args.tile))
        used[tile] += width * height
        unit = label[name]
        by_unit[tile][unit] += width * height
        spread[unit].append((x + width / 2, width * height))
    if missing:
        print(f"density: FAIL  masters without a LEF size: {sorted(missing)[:5]}")
        sys.exit(1)

    # Density of each tile with at least a quarter of its area in rows
    density = {tile: used[tile] / free[tile] for tile in free if free[tile] >= 0.25 * args.tile * args.tile}
    ordered = sorted(density.values())
    over = sum(1 for value in ordered if value > 0.70)
    print(f"density: {len(ordered)} tiles, median {ordered[len(ordered) // 2]:.2f}, 95th percentile "
          f"{ordered[int(len(ordered) * 0.95)]:.2f}, highest {ordered[-1]:.2f}, {over} above 0.70")
    for tile, value in sorted(density.items(), key=lambda item: -item[1])[:5]:
        print(f"density: tile at x {tile[0] * args.tile:.0f} y {tile[1] * args.tile:.0f} um: {value:.2f}")

    # Span of each unit along the band, 10th to 90th percentile of its area
    print(f"{'unit':28s} {'area um2':>10s} {'x 10 %':>8s} {'x 50 %':>8s} {'x 90 %':>8s}")
    for unit, cells in sorted(spread.items(), key=lambda item: -sum(area for _, area in item[1])):
        cells.sort()
        total = sum(area for _, area in cells)
        marks, running = [], 0.0
        for x, area in cells:
            running += area
            while len(marks) < 3 and running >= total * (0.1, 0.5, 0.9)[len(marks)]:
                marks.append(x)
        print(f"{unit:28s} {total:10.0f} {marks[0]:8.0f} {marks[1]:8.0f} {marks[2]:8.0f}")

    units = sorted(spread, key=lambda unit: -sum(area for _, area in spread[unit]))
    colour = {unit: COLOURS[index % len(COLOURS)] for index, unit in enumerate(units)}

    def image(path, pick):
        pixels = []
        for row in reversed(range(rows)):
            line = []
            for column in range(columns):
                line += [pick((column, row))] * args.scale
            pixels += [line] * args.scale
        write_png(path, pixels, columns * args.scale, rows * args.scale)
        print(f"density: wrote {path}")

    def heat(tile):
        if tile not in density:
            return (40, 40, 40)
        value = min(density[tile] / 0.8, 1.0)
        return (int(255 * value), int(255 * (1 - abs(value - 0.5) * 2) * 0.8), int(255 * (1 - value)))

    def dominant(tile):
        if not by_unit[tile]:
            return (40, 40, 40) if tile not in free else (255, 255, 255)
        return colour[max(by_unit[tile].items(), key=lambda item: item[1])[0]]

    if args.density_png:
        image(args.density_png, heat)
    if args.units_png:
        image(args.units_png, dominant)
        for unit in units:
            print(f"density: colour {colour[unit]} {unit}")


if __name__ == "__main__":
    main()
