#!/usr/bin/env python3
"""SRAM view scaled to a corner"""

import argparse
import re
import sys
from bisect import bisect_right
from pathlib import Path

DELAY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CHECK_TABLES = ("rise_constraint", "fall_constraint")


def group_body(text, start):
    # Return the body of the group whose brace opens at or after start, and its end
    depth = 0
    opening = text.index("{", start)
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position], position + 1
    raise ValueError("unbalanced braces")


def groups(text, kind, name=None):
    label = re.escape(name) if name else r"[^\")]*"
    pattern = re.compile(r"\b%s\s*\(\s*\"?(%s)\"?\s*\)\s*\{" % (kind, label))
    found = []
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        body, position = group_body(text, match.start())
        found.append((match.group(1), body))


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def attribute(body, name):
    match = re.search(r"\b%s\s*\(\s*\"([^\"]*)\"\s*\)\s*;" % name, body)
    return numbers(match.group(1)) if match else None


def interpolate(axis, value):
    # Index and weight on an axis, extrapolating past either end
    position = min(max(bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return position, (value - axis[position]) / (axis[position + 1] - axis[position])


def table_delay(body, template, slew, load):
    first = attribute(body, "index_1") or template["index_1"]
    second = attribute(body, "index_2") or template["index_2"]
    match = re.search(r"\bvalues\s*\((.*?)\)\s*;", body, re.S)
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", match.group(1))]
    if template["variable_1"] == "total_output_net_capacitance":
        slew, load = load, slew
    i, u = interpolate(first, slew)
    j, v = interpolate(second, load)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def arc_delays(path, cell, related, output, slew, load):
    text = Path(path).read_text()
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        variables = dict(re.findall(r"\b(variable_[12])\s*:\s*\"?(\w+)\"?\s*;", body))
        templates[name] = {**variables, "index_1": attribute(body, "index_1"),
                           "index_2": attribute(body, "index_2")}
    cells = groups(text, "cell", cell)
    if len(cells) != 1:
        raise SystemExit(f"sram_corner_view: {path}: {len(cells)} cells named {cell}")
    # Leave out a scan flop's test_cell, which declares its pins again without timing
    body = cells[0][1]
    for _, test_cell in groups(body, "test_cell"):
        body = body.replace(test_cell, "")
    pins = groups(body, "pin", output)
    if len(pins) != 1:
        raise SystemExit(f"sram_corner_view: {path}: {cell} has no single pin {output}")
    arcs = [body for _, body in groups(pins[0][1], "timing")
            if re.search(r"\brelated_pin\s*:\s*\"%s\"\s*;" % re.escape(related), body)]
    if len(arcs) != 1:
        raise SystemExit(f"sram_corner_view: {path}: {cell} has {len(arcs)} arcs {related} to {output}")
    delays = {}
    for edge in ("cell_rise", "cell_fall"):
        tables = groups(arcs[0], edge)
        if len(tables) != 1:
            raise SystemExit(f"sram_corner_view: {path}: {cell} {related} to {output} has no single {edge}")
        template, body = tables[0]
        delays[edge] = table_delay(body, templates[template], slew, load)
    return delays


def corner_ratio(args):
    # Per cell and edge, the corner's delay over the typical one at the block's slew and load
    ratios = []
    for entry in args.cell:
        cell, related, output, slew, load = entry.split(":")
        typical = arc_delays(args.typical_lib, cell, related, output, float(slew), float(load))
        corner = arc_delays(args.corner_lib, cell, related, output, float(slew), float(load))
        for edge in ("cell_rise", "cell_fall"):
            ratio = corner[edge] / typical[edge]
            ratios.append(ratio)
            print(f"sram_corner_view: {args.corner}: {cell} {related} to {output} {edge}, slew {slew} ns, "
                  f"load {float(load) * 1000:g} fF: {typical[edge]:.4f} ns typical, {corner[edge]:.4f} ns, "
                  f"ratio {ratio:.3f}")
    return max(ratios) if args.pick == "max" else min(ratios)


def scale_values(body, factor, check):
    def scaled(match):
        value = float(match.group(0))
        # A check only ever grows: the larger of the typical and the scaled value is the pessimistic one
        new = max(value, value * factor) if check else value * factor
        return match.group(0) if new == value else f"{new:.4f}"
    return re.sub(r"\bvalues\s*\((.*?)\)\s*;",
                  lambda match: re.sub(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", scaled, match.group(0)),
                  body, flags=re.S)


def scaled_view(text, factor):
    counts = {}

    def table(match):
        kind = match.group(1)
        body, end = group_body(text, match.start())
        counts[kind] = counts.get(kind, 0) + 1
        header = text[match.start():text.index("{", match.start()) + 1]
        return header + scale_values(body, factor, kind in CHECK_TABLES) + "}", end

    pattern = re.compile(r"\b(%s)\s*\([^)]*\)\s*\{" % "|".join(DELAY_TABLES + CHECK_TABLES))
    pieces = []
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            pieces.append(text[position:])
            break
        pieces.append(text[position:match.start()])
        replaced, position = table(match)
        pieces.append(replaced)
    return "".join(pieces), counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro-lib", required=True)
    parser.add_argument("--typical-lib", required=True)
    parser.add_argument("--corner-lib", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--cell", action="append", default=[],
                        help="CELL:RELATED_PIN:OUTPUT_PIN:SLEW_NS:LOAD_PF")
    parser.add_argument("--pick", choices=("max", "min"), required=True)
    parser.add_argument("--ratio", type=float, help="take this ratio instead of measuring it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not args.cell and args.ratio is None:
        parser.error("give --cell or --ratio")
    measured = corner_ratio(args) if args.cell else None
    factor = args.ratio if args.ratio is not None else measured
    source = "given" if args.ratio is not None else f"the {args.pick} of the cells'"
    print(f"sram_corner_view: {args.corner}: ratio {factor:.3f} ({source})")

    text = Path(args.macro_lib).read_text()
    cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if not cell:
        raise SystemExit(f"sram_corner_view: {args.macro_lib}: no cell")

    # Rename the library so that no one takes the copy for the typical view
    library = f"{cell.group(1)}_{args.corner}_scaled"
    text, renamed = re.subn(r"^library\s*\(\s*\w+\s*\)", f"library ({library})", text, count=1, flags=re.M)
    if not renamed:
        raise SystemExit(f"sram_corner_view: {args.macro_lib}: no library header")
    text, counts = scaled_view(text, factor)
    if not all(counts.get(kind) for kind in ("cell_rise", "cell_fall", "rise_constraint")):
        raise SystemExit(f"sram_corner_view: {args.macro_lib}: no delay or check tables found")
    banner = (f"/* Generated by flow/sram_corner_view.py from {Path(args.macro_lib).name}: "
              f"delays and transitions times {factor:.4f}, checks the larger of typical and scaled, "
              f"for {args.corner}. Do not edit. */\n")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(banner + text)
    tables = ", ".join(f"{counts[kind]} {kind}" for kind in DELAY_TABLES + CHECK_TABLES if kind in counts)
    print(f"sram_corner_view: wrote {out}: {tables}")


if __name__ == "__main__":
    sys.exit(main())
