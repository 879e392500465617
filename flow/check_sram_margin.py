#!/usr/bin/env python3
"""SRAM pin margins at the slow and fast corners"""

import argparse
import re
import sys
from pathlib import Path

GROUPS = ("addr0", "din0", "wmask0", "csb0/web0", "addr1", "csb1", "dout1")

parser = argparse.ArgumentParser()
parser.add_argument("--macros", type=int, required=True)
parser.add_argument("--view", action="append", required=True, help="log of the view generator")
parser.add_argument("--out", required=True)
parser.add_argument("reports", nargs="+")
args = parser.parse_args()

failed = False
lines = []


def fail(message):
    global failed
    failed = True
    lines.append(f"FAIL  {message}")


# Read the ratio each scaled view was made with, and the cell delays it came from
ratios = {}
for path in args.view:
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^sram_corner_view: (\S+): ratio ([\d.]+) \((.*)\)$", line)
        if match:
            ratios[match.group(1)] = (float(match.group(2)), match.group(3))
        if re.match(r"^sram_corner_view: \S+: \S+ \S+ to \S+ cell_", line):
            lines.append(line.removeprefix("sram_corner_view: "))

# Read each session's summary, which ends at the first blank line
results = {}
head_pattern = re.compile(r"^corner (\S+), view (\S+), check (\S+), (\d+) macros, database (\S+)$")
group_pattern = re.compile(r"^group (\S+) pins (\d+) slack (-?[\d.]+) ns from (\S+) to (\S+)$")
for path in args.reports:
    summary = Path(path).read_text().split("\n\n", 1)[0].splitlines()
    head = head_pattern.match(summary[0]) if summary else None
    if not head:
        fail(f"{path}: no header")
        continue
    corner, view, check, macros, database = head.groups()
    if int(macros) != args.macros:
        fail(f"{path}: {macros} macros, expected {args.macros}")
    if view == "scaled" and corner not in ratios:
        fail(f"{path}: no ratio recorded for {corner}")
    found = {}
    for line in summary[1:]:
        if line.startswith("macro view "):
            continue
        if re.match(r"^cell \S+ count \d+ median slew [\d.]+ ns median load [\d.]+ pF$", line):
            lines.append(f"{corner} {view} {line}")
            continue
        match = group_pattern.match(line)
        if not match:
            fail(f"{path}: unparsed line: {line}")
            continue
        group, pins, slack, start, end = match.groups()
        found[group] = (float(slack), start, end)
    for group in GROUPS:
        if group not in found:
            fail(f"{path}: no result for group {group}")
            continue
        slack, start, end = found[group]
        results[(check, view, group)] = found[group]
        verdict = "pass" if slack >= 0 else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{verdict}  {corner} {view} {group} {check} slack {slack:.3f} ns, {start} to {end}")

# Table of the worst slack a group, scaled against typical
lines.append("")
for corner, (ratio, source) in sorted(ratios.items()):
    lines.append(f"ratio {corner} {ratio:.3f} ({source})")
lines.append("")
lines.append(f"{'group':<10} {'setup ss scaled':>15} {'typical':>8} {'hold ff scaled':>14} {'typical':>8}")


def slack_text(check, view, group):
    entry = results.get((check, view, group))
    return f"{entry[0]:.3f}" if entry else "missing"


for group in GROUPS:
    lines.append(f"{group:<10} {slack_text('setup', 'scaled', group):>15} {slack_text('setup', 'typical', group):>8} "
                 f"{slack_text('hold', 'scaled', group):>14} {slack_text('hold', 'typical', group):>8}")

lines.append("")
lines.append("sram: " + ("FAIL" if failed else "PASS"))
text = "\n".join(lines) + "\n"
Path(args.out).write_text(text)
print(text, end="")
sys.exit(1 if failed else 0)
