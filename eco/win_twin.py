#!/usr/bin/env python3
"""Cone gate to change for the bad input of the proof"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from win_cone import read_liberty  # noqa: E402

# Families of the same pins and another function
PAIRS = [
    ("nand2", "nor2"), ("and2", "or2"), ("nand3", "nor3"), ("and3", "or3"), ("nand4", "nor4"),
    ("and4", "or4"), ("a21oi", "o21ai"), ("a21o", "o21a"), ("a22oi", "o22ai"), ("a22o", "o22a"),
    ("a211oi", "o211ai"), ("a211o", "o211a"), ("a221oi", "o221ai"), ("a221o", "o221a"),
    ("a31oi", "o31ai"), ("a31o", "o31a"), ("a32oi", "o32ai"), ("a32o", "o32a"),
]
TWINS = {left: right for left, right in PAIRS} | {right: left for left, right in PAIRS}


def eco_name(name):
    """The name that the ECO gives a cone cell"""
    return "u_dump.win_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cone", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", required=True)
    args = parser.parse_args()

    library = {}
    read_liberty(args.lib, library)
    netlist = open(args.netlist).read()

    # Take the cone cells in their order from the register pins, the nearest first
    text = open(args.cone).read()
    block = re.search(r"^set win_cells \{\n(.*?)^\}", text, re.S | re.M)
    if not block:
        sys.exit(f"win_twin: {args.cone} has no cell list")
    for line in block.group(1).splitlines():
        match = re.match(r"\s*\{\{([^}]*)\} ", line)
        if not match:
            sys.exit(f"win_twin: can't read {line.strip()!r}")
        name = eco_name(match.group(1))

        # Read the cell's master in the ECO netlist, where repair may have sized it
        found = re.findall(rf"^\s*(sky130_fd_sc_hd__(\w+?)_(\d+)) \\{re.escape(name)} ", netlist, re.M)
        if not found:
            continue
        master, family, size = found[0]
        if family not in TWINS:
            continue
        twin = f"sky130_fd_sc_hd__{TWINS[family]}_{size}"
        if twin not in library or library[twin]["pins"] != library[master]["pins"]:
            continue
        print(name, master, twin)
        return
    sys.exit("win_twin: no cone cell has a twin of the same pins")


if __name__ == "__main__":
    main()
