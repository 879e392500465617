#!/usr/bin/env python3
"""Failing setup endpoints by path class"""

import argparse
import re
import sys
from pathlib import Path

# Path classes, first match wins: name, start pattern, end pattern
CLASSES = (
    ("scheduler loop", r"^u_bank_sched\.", r""),
    ("res_ready into the north output registers", r"^res_ready$", r""),
    ("rotator multiplier", r"", r"^u_rotator\.prod_(i|q|sum)\b"),
    ("drain into the lane register", r"", r"^u_rotator\.lane_(sum|i|q)\b"),
    ("rotator add, shift and saturate", r"", r"^u_rotator\.(head|spare)_addend\b"),
    ("dump squares", r"", r"^u_dump\.square_(i|q)\b"),
    ("dump add, shift and limit into power", r"", r"^u_dump\.power\b"),
    ("noncoherent slice write data", r"", r"^u_nc_slice\d\.mem_wdata\b"),
    ("coherent slice add and saturate", r"", r"^u_coh_slice\d\.mem_wdata\b"),
    ("correlator lanes", r"", r"^u_corr_array\."),
    ("stream port", r"", r"^u_stream_port\."),
    ("carrier NCO", r"", r"^u_wipeoff\."),
    ("code replica", r"", r"^u_code_replica\."),
    ("outputs", r"", r"^(res_data|res_valid|done|in_ready|scan_out)"),
)
ROW = re.compile(r"^(-?\d+\.\d+) (\S+) (\S+)$")


def register(pin):
    """Register or port of a pin, without the pin and the cell's suffix"""
    name = re.sub(r"/[A-Za-z0-9_]+$", "", pin)
    return re.sub(r"\$_\w+$", "", name)


def group(name):
    """Register group of a register, without its bit and lane indexes"""
    return re.sub(r"\[\d+\]", "[]", name)


def classify(start, end, fold_others):
    for name, start_pattern, end_pattern in CLASSES:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    return "every other endpoint" if fold_others else f"other: {group(end)}"


def read(path):
    header = []
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            header.append(line[1:].strip())
            continue
        match = ROW.match(line)
        if not match:
            sys.exit(f"classes: {path}:{number}: unparsed line '{line}'")
        rows.append((float(match.group(1)), register(match.group(2)), register(match.group(3))))
    if not header:
        sys.exit(f"classes: {path} has no header, so it is not a report of failing endpoints")
    return header, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="failing endpoints from flow/failing_endpoints.tcl")
    parser.add_argument("--label", required=True, help="name of the database in the table")
    parser.add_argument("--all", action="store_true", help="take passing endpoints too, for the worst slack of every class")
    args = parser.parse_args()

    header, rows = read(args.report)
    classes = {}
    for slack, start, end in rows:
        if slack > 0 and not args.all:
            sys.exit(f"classes: {args.report} lists {end} at {slack:+.4f} ns, not a failing endpoint")
        entry = classes.setdefault(classify(start, end, args.all), {"count": 0, "worst": slack, "total": 0.0, "path": None})
        entry["count"] += 1
        entry["total"] += min(slack, 0.0)
        if slack < entry["worst"] or entry["path"] is None:
            entry["worst"] = slack
            entry["path"] = f"{start} -> {end}"

    print(f"{args.label}: {header[0]}")
    print(f"{'class':44} {'endpoints':>9} {'worst ns':>9} {'TNS ns':>9}  worst path")
    for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"]):
        print(f"{name:44} {entry['count']:9d} {entry['worst']:9.3f} {entry['total']:9.2f}  {entry['path']}")
    total = sum(entry["total"] for entry in classes.values())
    worst = min((entry["worst"] for entry in classes.values()), default=0.0)
    if not rows:
        print("no endpoint listed")
    print(f"{'all':44} {len(rows):9d} {worst:9.3f} {total:9.2f}")


if __name__ == "__main__":
    main()
