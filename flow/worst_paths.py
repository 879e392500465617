#!/usr/bin/env python3
"""Worst paths of a revision from sign-off's timing reports"""

import argparse
import datetime
import hashlib
import json
import re
import sys
from pathlib import Path

REPORTS = (
    ("func", "ss_100C_1v60", "setup"),
    ("func", "ff_n40C_1v95", "hold"),
    ("shift", "ss_100C_1v60", "setup"),
)
ENDPOINT_GROUPS = ("reg-to-reg", "input", "output", "macro")
SIGNOFF_FIGURE = "setup_slack_func_ss_100C_1v60_ns"

NUMBER = r"-?\d+(?:\.\d+)?"
ROW = re.compile(rf"^\s*(?P<numbers>{NUMBER}(?:\s+{NUMBER})*)\s+(?:(?P<edge>[v^])\s+)?(?P<text>\S.*?)\s*$")
PIN = re.compile(r"^(?P<pin>\S+) \((?P<cell>[^()]+)\)$")
CLOCK_EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")
LIBRARY_CHECK = re.compile(r"^library (setup|hold|recovery|removal) time$")
SLACK = re.compile(rf"^\s*(?P<slack>{NUMBER})\s+slack \((MET|VIOLATED)\)$")
POINT = re.compile(r"^(?P<label>Startpoint|Endpoint): (?P<name>\S+)(?: \((?P<kind>.+)\))?$")
ARRIVAL_TEXTS = {"clock source latency", "input external delay",
                 "clock network delay (propagated)", "clock network delay (ideal)"}
REQUIRED_TEXTS = ARRIVAL_TEXTS | {"clock uncertainty", "clock reconvergence pessimism",
                                  "max_delay", "min_delay", "output external delay"}
ENDPOINT_ROW = re.compile(rf"^\s+(?P<slack>{NUMBER})\s+(?P<check>setup|output|max_delay)\s+(?P<start>\S+) -> (?P<end>\S+)$")


class ReportError(Exception):
    pass


class Row:
    def __init__(self, location, line, numbers, edge, text):
        self.location = location
        self.raw = line.strip()
        self.numbers = numbers
        self.edge = edge
        self.text = text
        match = PIN.match(text) if edge else None
        self.pin = match.group("pin") if match else None
        self.cell = match.group("cell") if match else None

    @property
    def time(self):
        return self.numbers[-1]

    @property
    def delay(self):
        if len(self.numbers) < 2:
            raise ReportError(f"{self.location}: no delay column in '{self.raw}'")
        return self.numbers[-2]

    def line(self):
        return f"{self.delay:>10} {self.time:>9} {self.edge} {self.text}"


class Lines:
    def __init__(self, path):
        self.path = path
        text = path.read_text()
        self.lines = text.splitlines()
        self.ends_cut = bool(text) and not text.endswith("\n")
        self.index = 0

    def where(self):
        return f"{self.path}:{self.index}"

    def next(self, path_start):
        if self.index >= len(self.lines):
            raise ReportError(f"{self.path} ends inside the path that starts at line {path_start}")
        self.index += 1
        return self.lines[self.index - 1]

    def row(self, path_start, blank_first=False):
        line = self.next(path_start)
        while blank_first and not line.strip():
            line = self.next(path_start)
        match = ROW.match(line)
        if not match:
            raise ReportError(f"{self.where()}: unreadable path line '{line.strip()}'" if line.strip() else f"{self.where()}: blank line inside a path")
        return Row(self.where(), line, match.group("numbers").split(), match.group("edge"), match.group("text"))


def read_point(lines, label, path_start):
    line = lines.next(path_start)
    match = POINT.match(line)
    if not match or match.group("label") != label:
        raise ReportError(f"{lines.where()}: expected '{label}:', read '{line.strip()}'")
    kind = match.group("kind")
    if kind is None:
        line = lines.next(path_start)
        kind_match = re.match(r"^\s+\((.+)\)$", line)
        if not kind_match:
            raise ReportError(f"{lines.where()}: no kind of {label.lower()} in '{line.strip()}'")
        kind = kind_match.group(1)
    return match.group("name"), kind


def read_labelled(lines, label, path_start):
    line = lines.next(path_start)
    if not line.startswith(label + ": "):
        raise ReportError(f"{lines.where()}: expected '{label}:', read '{line.strip()}'")
    return line[len(label) + 2:].strip()


def skip_blank(lines, path_start):
    line = lines.next(path_start)
    while not line.strip():
        line = lines.next(path_start)
    return line


def read_section(lines, path_start, last_text, known_texts):
    rows = []
    while True:
        row = lines.row(path_start, blank_first=not rows)
        if row.text == last_text:
            return rows, row
        if not (row.pin or row.text in known_texts or CLOCK_EDGE.match(row.text) or LIBRARY_CHECK.match(row.text)):
            raise ReportError(f"{row.location}: unknown path line '{row.raw}'")
        if row.pin and len(row.numbers) < 2:
            raise ReportError(f"{row.location}: no delay column in '{row.raw}'")
        rows.append(row)


def read_path(lines, path_type):
    path_start = lines.index + 1
    path = {"line": path_start}
    path["start"], path["start_kind"] = read_point(lines, "Startpoint", path_start)
    path["end"], path["end_kind"] = read_point(lines, "Endpoint", path_start)
    path["group"] = read_labelled(lines, "Path Group", path_start)
    found_type = read_labelled(lines, "Path Type", path_start)
    if found_type != path_type:
        raise ReportError(f"{lines.where()}: path type {found_type}, expected {path_type}")

    # Column heading and rule
    heading = skip_blank(lines, path_start)
    if heading.split()[-3:] != ["Delay", "Time", "Description"]:
        raise ReportError(f"{lines.where()}: expected the column heading, read '{heading.strip()}'")
    if not lines.next(path_start).startswith("---"):
        raise ReportError(f"{lines.where()}: expected a rule under the column heading")

    # Arrival and required sections
    path["arrival_rows"], arrival = read_section(lines, path_start, "data arrival time", ARRIVAL_TEXTS)
    path["required_rows"], required = read_section(lines, path_start, "data required time", REQUIRED_TEXTS)
    path["arrival"] = arrival.time
    path["required"] = required.time

    # Summary and slack
    if not lines.next(path_start).startswith("---"):
        raise ReportError(f"{lines.where()}: expected a rule above the summary")
    for text in ("data required time", "data arrival time"):
        row = lines.row(path_start)
        if row.text != text:
            raise ReportError(f"{row.location}: expected '{text}' in the summary, read '{row.text}'")
    if not lines.next(path_start).startswith("---"):
        raise ReportError(f"{lines.where()}: expected a rule above the slack")
    line = lines.next(path_start)
    match = SLACK.match(line)
    if not match:
        raise ReportError(f"{lines.where()}: expected the slack, read '{line.strip()}'")
    path["slack"] = match.group("slack")
    places = len(path["slack"].partition(".")[2])
    margin = float(path["required"]) - float(path["arrival"])
    if path_type == "min":
        margin = -margin
    if abs(margin - float(path["slack"])) > 1.5 * 10 ** -places:
        raise ReportError(f"{lines.where()}: slack {path['slack']} does not follow from required {path['required']} and arrival {path['arrival']}")

    # Name the check by the required section
    texts = [row.text for row in path["required_rows"]]
    library = [LIBRARY_CHECK.match(text).group(1) for text in texts if LIBRARY_CHECK.match(text)]
    if library:
        path["check"] = library[0]
    elif "max_delay" in texts or "min_delay" in texts:
        path["check"] = "max_delay" if path_type == "max" else "min_delay"
    elif "output external delay" in texts:
        path["check"] = "output setup" if path_type == "max" else "output hold"
    else:
        raise ReportError(f"{lines.path}:{path_start}: the path names no check in its required section")

    # Find the launch and the end among the arrival pins
    pins = [row for row in path["arrival_rows"] if row.pin]
    launch = next((index for index, row in enumerate(pins)
                   if row.pin == path["start"] or row.pin.startswith(path["start"] + "/")), None)
    if launch is None:
        raise ReportError(f"{lines.path}:{path_start}: no arrival line at the startpoint {path['start']}")
    if not pins or not (pins[-1].pin == path["end"] or pins[-1].pin.startswith(path["end"] + "/")):
        raise ReportError(f"{lines.path}:{path_start}: the arrival section does not end at the endpoint {path['end']}")
    path["data_rows"] = pins[launch:]
    return path


def read_report(file, path_type):
    if not file.is_file():
        raise ReportError(f"{file} is missing")
    lines = Lines(file)
    paths = []
    while lines.index < len(lines.lines):
        line = lines.lines[lines.index]
        if not line.strip():
            lines.index += 1
            continue
        if not line.startswith("Startpoint: "):
            raise ReportError(f"{file}:{lines.index + 1}: expected 'Startpoint:', read '{line.strip()}'")
        try:
            paths.append(read_path(lines, path_type))
        except ReportError as error:
            if lines.ends_cut and lines.index >= len(lines.lines):
                raise ReportError(f"{error}, where the file stops in the middle of a line") from None
            raise
    if not paths:
        raise ReportError(f"{file} holds no path")
    return paths


def describe(path, stages):
    rows = path["data_rows"]
    inner = rows[1:-1]
    largest = set(sorted(range(len(inner)), key=lambda index: -float(inner[index].delay))[:stages])
    lines = [f"    start  {path['start']} ({path['start_kind']})",
             f"    end    {path['end']} ({path['end_kind']})",
             f"    {'Delay':>10} {'Time':>9}   Description",
             f"    {rows[0].line()}"]
    skipped = 0
    for index, row in enumerate(inner):
        if index in largest:
            if skipped:
                lines.append(f"    {'':>20}   ... {skipped} more")
                skipped = 0
            lines.append(f"    {row.line()}")
        else:
            skipped += 1
    if skipped:
        lines.append(f"    {'':>20}   ... {skipped} more")
    if len(rows) > 1:
        lines.append(f"    {rows[-1].line()}")
    data_delay = float(rows[-1].time) - float(rows[0].time)
    lines.append(f"    arrival {path['arrival']} ns, {len(rows) - 1} pins after the launch, {data_delay:.4f} ns from the launch")

    # Required time as the report builds it after the capture clock pin
    required = path["required_rows"]
    capture = max((index for index, row in enumerate(required) if row.pin), default=None)
    parts = [f"capture clock pin {required[capture].time}"] if capture is not None else []
    parts += [f"{row.text} {row.delay}" for row in required[(capture + 1 if capture is not None else 0):]
              if not CLOCK_EDGE.match(row.text) and row.text != "clock source latency"]
    lines.append(f"    required {path['required']} ns: " + ", ".join(parts))
    return lines


def report_check(signoff, mode, corner, kind, stages):
    file = signoff / "timing" / mode / corner / f"{kind}.rpt"
    paths = read_report(file, "max" if kind == "setup" else "min")
    groups = {}
    for path in paths:
        groups[path["group"]] = groups.get(path["group"], 0) + 1
    listed = ", ".join(f"{group} {number}" for group, number in groups.items())
    lines = [f"{mode} {kind} at {corner}: {file}, {len(paths)} paths ({listed})"]
    worst = min(paths, key=lambda path: float(path["slack"]))
    lines.append(f"  worst of the report: slack {worst['slack']} ns, {worst['check']} check, path group {worst['group']}")
    lines += describe(worst, stages)
    if worst["check"] != kind:
        plain = [path for path in paths if path["check"] == kind]
        if not plain:
            raise ReportError(f"{file} holds no {kind} check")
        worst_plain = min(plain, key=lambda path: float(path["slack"]))
        lines.append(f"  worst {kind} check: slack {worst_plain['slack']} ns, path group {worst_plain['group']}")
        lines += describe(worst_plain, stages)
    print(f"paths: {mode} {kind} at {corner}: worst {worst['slack']} ns ({worst['check']}, group {worst['group']})")
    return lines, worst


def read_endpoints(file, count):
    if not file.is_file():
        raise ReportError(f"{file} is missing")
    text = file.read_text().splitlines()
    if not text or not text[0].startswith("project's own timing session, not sign-off's: "):
        raise ReportError(f"{file}: no heading of the project's timing session")
    groups = {}
    group = None
    for number, line in enumerate(text[1:], start=2):
        match = re.match(r"^group (\S+) \(.+\)$", line)
        if match:
            group = match.group(1)
            groups[group] = []
            continue
        match = ENDPOINT_ROW.match(line)
        if match and group:
            groups[group].append(match.groupdict())
        elif group and re.match(rf"^  worst [^,]+ {NUMBER}(, [^,]+ {NUMBER})* ns$", line):
            continue
        elif line.strip() and group:
            raise ReportError(f"{file}:{number}: unreadable endpoint line '{line.strip()}'")
    for group in ENDPOINT_GROUPS:
        rows = groups.get(group)
        if rows is None:
            raise ReportError(f"{file} has no group {group}")
        if len(rows) != count:
            raise ReportError(f"{file}: group {group} has {len(rows)} endpoints, {count} expected")
        slacks = [float(row["slack"]) for row in rows]
        if slacks != sorted(slacks):
            raise ReportError(f"{file}: group {group} is not sorted by slack")
    return text, groups


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, type=Path, help="sign-off's folder of the revision")
parser.add_argument("--revision", required=True)
parser.add_argument("--endpoints", type=Path, help="report of worst_endpoints.tcl")
parser.add_argument("--count", type=int, default=5, help="endpoints of each group in that report")
parser.add_argument("--def", dest="def_file", type=Path, help="DEF written with the database that report timed")
parser.add_argument("--stages", type=int, default=5, help="largest stage delays shown of each path")
parser.add_argument("--out", type=Path)
args = parser.parse_args()

try:
    # Sign-off's run
    summary = args.signoff / "report.json"
    if not summary.is_file():
        raise ReportError(f"{summary} is missing")
    run = json.loads(summary.read_text())
    for key in ("name", "verdict"):
        if key not in run:
            raise ReportError(f"{summary} has no {key}")
    written = datetime.datetime.fromtimestamp(summary.stat().st_mtime, datetime.timezone.utc)
    out = [f"Worst paths of {run['name']} ({args.revision})",
           "",
           f"Sign-off run in {args.signoff}: verdict {run['verdict']}, report.json written {written:%Y-%m-%d %H:%M} UTC.",
           "Each timing report lists the worst paths of each of its path groups, reset recovery among them.",
           ""]
    worst = {}
    for mode, corner, kind in REPORTS:
        lines, worst[mode, corner, kind] = report_check(args.signoff, mode, corner, kind, args.stages)
        out += lines + [""]

    # The project's own session on the database
    if args.endpoints:
        text, groups = read_endpoints(args.endpoints, args.count)
        out += text
        out.append("")
        figures = run.get("figures", {})
        if SIGNOFF_FIGURE not in figures:
            raise ReportError(f"{summary} has no figure {SIGNOFF_FIGURE}")
        own = float(groups["reg-to-reg"][0]["slack"])
        theirs = float(figures[SIGNOFF_FIGURE])
        own_end = groups["reg-to-reg"][0]["end"]
        their_end = worst[REPORTS[0]]["end"]
        same = own_end == their_end or own_end.startswith(their_end + "/")
        out.append(f"Worst reg-to-reg setup slack of the project's session {own:.4f} ns, sign-off's {SIGNOFF_FIGURE} {theirs:.4f} ns, "
                   f"difference {own - theirs:+.4f} ns, "
                   + ("on the same endpoint." if same else f"on another endpoint than sign-off's worst ({their_end})."))
        print(f"paths: reg-to-reg worst {own:.4f} ns in the project's session, {theirs:.4f} ns at sign-off, difference {own - theirs:+.4f} ns")
        if args.def_file:
            if not args.def_file.is_file():
                raise ReportError(f"{args.def_file} is missing")
            now = hashlib.sha256(args.def_file.read_bytes()).hexdigest()
            timed = run.get("inputs", {}).get(str(args.def_file))
            if timed is None:
                raise ReportError(f"sign-off's report.json lists no input {args.def_file}")
            if timed != now:
                raise ReportError(f"sign-off timed another {args.def_file} (sha256 {timed[:12]}, now {now[:12]})")
            state = f"sign-off timed {args.def_file} as it is now (sha256 {now[:12]})"
            out.append(f"Layout: {state}.")
            print(f"paths: {state}")
except (ReportError, OSError, ValueError) as error:
    print(f"paths: FAIL {error}")
    sys.exit(1)

text = "\n".join(out).rstrip() + "\n"
if args.out:
    args.out.write_text(text)
    print(f"paths: wrote {args.out}")
else:
    sys.stdout.write(text)
