#!/usr/bin/env python3
"""The sign-off configuration's feed points: both ends of every met5 supply stripe of a DEF."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_floorplan import read_def  # noqa: E402


def stripe_ends(design, layer, inset):
    """Feed points of each supply pin: the ends of its stripes on the layer, inset along the wire."""
    points = {}
    for name, (_, shapes, supply) in design["pins"].items():
        if supply:
            points[name] = []
            for shape_layer, x1, y1, x2, y2 in sorted(shapes, key=lambda shape: shape[2]):
                if shape_layer == layer:
                    y = round((y1 + y2) / 2, 3)
                    points[name] += [[layer, round(x1 + inset, 3), y], [layer, round(x2 - inset, 3), y]]
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="met5")
    parser.add_argument("--inset", type=float, default=1.0)
    args = parser.parse_args()
    for name, points in stripe_ends(read_def(args.def_file), args.layer, args.inset).items():
        rows = ",\n    ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points)
        print(f"sources.{name} = [\n    {rows},\n]")


if __name__ == "__main__":
    main()
