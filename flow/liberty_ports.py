#!/usr/bin/env python3
"""Port timing of a hand-off Liberty view, one line a port or bus."""
import argparse
import re
import sys
from pathlib import Path


def groups(text):
    """Yield (kind, name, body) for every group, nested ones too."""
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    stack = []
    position = 0
    while True:
        match = pattern.search(text, position)
        close = text.find("}", position)
        if match and (close < 0 or match.start() < close):
            stack.append((match.group(1), match.group(2).strip().strip('"'), match.end()))
            position = match.end()
        elif close >= 0:
            if not stack:
                sys.exit(f"ports: unbalanced brace at character {close}")
            kind, name, start = stack.pop()
            yield kind, name, text[start:close], [entry[:2] for entry in stack]
            position = close + 1
        else:
            break
    if stack:
        sys.exit("ports: the view ends inside a group")


def values(body, table):
    """Every number of the named tables in a timing group."""
    numbers = []
    for match in re.finditer(table + r"\s*\([^)]*\)\s*\{(.*?)\}", body, re.S):
        found = re.search(r"values\s*\((.*?)\)\s*;", match.group(1), re.S)
        if not found:
            sys.exit(f"ports: a {table} table without values")
        numbers += [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", found.group(1))]
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lib", type=Path)
    args = parser.parse_args()
    text = args.lib.read_text()

    # Collect each timing group with its pin, or the bus that the pin belongs to
    arcs = {}
    for kind, name, body, outer in groups(text):
        if kind != "timing":
            continue
        owners = [entry for entry in outer if entry[0] in ("pin", "bus")]
        if not owners:
            sys.exit("ports: a timing group outside a pin")
        port = next((entry[1] for entry in owners if entry[0] == "bus"), owners[-1][1])
        port = re.sub(r"\[\d+\]$", "", port)
        kind_match = re.search(r"timing_type\s*:\s*\"?(\w+)", body)
        related = re.search(r"related_pin\s*:\s*\"?([\w\[\]]+)", body)
        if not kind_match:
            sys.exit(f"ports: a timing group of {port} without a type")
        timing_type = kind_match.group(1)
        if not related and not timing_type.endswith("clock_tree_path"):
            sys.exit(f"ports: a {timing_type} arc of {port} without a related pin")
        if timing_type in ("setup_rising", "hold_rising"):
            numbers = values(body, "rise_constraint") + values(body, "fall_constraint")
        elif timing_type in ("rising_edge", "falling_edge", "combinational"):
            numbers = values(body, "cell_rise") + values(body, "cell_fall")
        else:
            numbers = values(body, "cell_rise") + values(body, "cell_fall") + values(body, "rise_constraint") + values(body, "fall_constraint")
        if not numbers:
            sys.exit(f"ports: {timing_type} arc of {port} holds no numbers")
        arcs.setdefault((port, timing_type, related.group(1) if related else "-"), []).extend(numbers)

    if not arcs:
        sys.exit(f"ports: {args.lib} holds no timing arcs")
    print(f"ports: {args.lib.name}, {len(arcs)} arcs, least and most over every bit and table entry (ns)")
    print(f"{'port':<12} {'arc':<22} {'related':<10} {'least':>8} {'most':>8}")
    for (port, timing_type, related), numbers in sorted(arcs.items()):
        print(f"{port:<12} {timing_type:<22} {related:<10} {min(numbers):8.3f} {max(numbers):8.3f}")


if __name__ == "__main__":
    main()
