#!/usr/bin/env python3
"""Print every cell of a Liberty file that no spare of a level's plan can stand for."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True, help="placement settings with the spare_cluster list")
    parser.add_argument("--lib", required=True)
    args = parser.parse_args()

    settings = open(args.settings).read()
    match = re.search(r"^set spare_cluster \{(.*?)^\}", settings, re.M | re.S)
    if not match:
        sys.exit(f"spare_dont_use: no spare_cluster list in {args.settings}")
    masters = re.findall(r"\b(sky130_fd_sc_hd__\w+)", match.group(1))
    if not masters:
        sys.exit("spare_dont_use: the spare_cluster list names no cell")

    # A spare scan flop stands for the plain flop of the same function. The scan flop itself is
    # barred, so that synthesis never takes its scan mux, which stays the chain's.
    allowed = {re.sub(r"__sdf", "__df", master) for master in masters}
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", open(args.lib).read(), re.M)
    missing = [master for master in allowed if master not in cells and "__df" not in master]
    if missing:
        sys.exit(f"spare_dont_use: {missing} are not in {args.lib}")
    print(" ".join(cell for cell in cells if cell not in allowed))


if __name__ == "__main__":
    main()
