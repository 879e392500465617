#!/usr/bin/env python3
"""Clock insertion and skew against the specification's limits"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--max-insertion", type=float, required=True)
parser.add_argument("--max-skew", type=float, required=True)
parser.add_argument("--aim-margin", type=float,
                    help="insertion margin aimed at, ns; a miss is reported at the slow corner and does not fail")
parser.add_argument("reports", nargs="+")
args = parser.parse_args()

failed = False
for path in args.reports:
    with open(path) as report:
        text = report.read()
    head = re.search(r"^stage (\S+), corner (\S+), (\d+) register and (\d+) macro clock pins$", text, re.M)
    insertion = re.search(r"^insertion ([\d.]+) ns at (\S+)$", text, re.M)
    skew = re.search(r"^skew ([\d.]+) ns$", text, re.M)
    if not (head and insertion and skew) or int(head.group(3)) == 0 or int(head.group(4)) == 0:
        print(f"FAIL  {path}: no usable insertion, skew or pin counts")
        failed = True
        continue
    corner = head.group(2)
    for name, value, limit in (("insertion", float(insertion.group(1)), args.max_insertion),
                               ("skew", float(skew.group(1)), args.max_skew)):
        verdict = "pass" if value <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  {corner} {name} {value:.3f} ns, limit {limit:.3f} ns")
    if args.aim_margin is not None and corner.startswith("ss"):
        margin = args.max_insertion - float(insertion.group(1))
        aim = "aim met" if margin >= args.aim_margin else "AIM MISSED"
        print(f"{aim}  {corner} insertion margin {margin * 1000:.0f} ps, aim {args.aim_margin * 1000:.0f} ps")

print("clock: " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
