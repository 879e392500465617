#!/usr/bin/env python3
"""Cell count and area of each unit of a flat netlist.

Registers carry their unit in their names. Every other cell is given the unit
of the nearest named cell that reads it, so each unit counts the logic in front
of its registers.
"""
import argparse
import re
from collections import defaultdict, deque
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', re.M)
PIN = re.compile(r'^\s*pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*{\s*(?:[^{}]*?)direction\s*:\s*"?(\w+)"?', re.M)
AREA = re.compile(r"^\s*area\s*:\s*([\d.eE+-]+)", re.M)
REGISTER = re.compile(r"__s?e?df")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        starts = [(m.start(), m.group(1)) for m in CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            area = AREA.search(body)
            outputs = {pin for pin, direction in PIN.findall(body) if direction == "output"}
            cells.setdefault(name, (float(area.group(1)) if area else 0.0, outputs))
    return cells


def unit_of(name):
    name = name.lstrip("\\").strip()
    if "." not in name:
        return None
    return re.sub(r"\[\d+\]", "", name.split(".", 1)[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    instances = []
    for cell, name, body in INSTANCE.findall(Path(args.netlist).read_text()):
        if cell in library:
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            instances.append((cell, name, pins))

    # Index drivers, then spread units backwards from the named cells
    driver = {}
    for index, (cell, _, pins) in enumerate(instances):
        for pin, net in pins.items():
            if pin in library[cell][1]:
                driver[net] = index
    unit = [unit_of(name) for _, name, _ in instances]
    queue = deque(index for index, name in enumerate(unit) if name)
    while queue:
        index = queue.popleft()
        cell, _, pins = instances[index]
        for pin, net in pins.items():
            source = driver.get(net)
            if pin not in library[cell][1] and source is not None and unit[source] is None:
                unit[source] = unit[index]
                queue.append(source)

    table = defaultdict(lambda: [0, 0, 0.0])
    for index, (cell, _, _) in enumerate(instances):
        entry = table[unit[index] or "top"]
        entry[0] += 1
        entry[1] += 1 if REGISTER.search(cell) else 0
        entry[2] += library[cell][0]

    lines = [f"{'unit':<28} {'cells':>8} {'registers':>10} {'area um2':>12}"]
    total = [0, 0, 0.0]
    for name, (cells, registers, area) in sorted(table.items(), key=lambda item: -item[1][0]):
        lines.append(f"{name:<28} {cells:>8} {registers:>10} {area:>12.0f}")
        total = [total[0] + cells, total[1] + registers, total[2] + area]
    lines.append(f"{'total':<28} {total[0]:>8} {total[1]:>10} {total[2]:>12.0f}")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.out:
        Path(args.out).write_text(report)


if __name__ == "__main__":
    main()
