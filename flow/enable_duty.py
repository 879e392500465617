#!/usr/bin/env python3
"""Enable duty of the registers and macro ports"""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

LIBRARY = "sky130_fd_sc_hd__"
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
DECLARATION = ("input", "output", "inout", "wire", "assign", "module")
ENTRY = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
ESCAPE = re.compile(r"\\(.)")
BUFFERS = {"buf", "bufbuf", "clkbuf"}
INVERTERS = {"inv", "bufinv", "clkinv", "clkinvlp"}
RATE_TOLERANCE = 0.01
SPREAD = 0.001


class Failure(Exception):
    pass


def say(text):
    print(f"duty: {text}", flush=True)


def plain(name):
    return name.strip().lstrip("\\").strip()


def base(cell):
    return re.sub(r"_\d+$", "", cell[len(LIBRARY):]) if cell.startswith(LIBRARY) else cell


def read_netlist(path):
    instances = {}
    text = Path(path).read_text()
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise Failure(f"{path} is not one flat module")
    for number, statement in enumerate(text.split(";"), start=1):
        statement = statement.strip()
        if not statement or statement == "endmodule" or statement.split()[0] in DECLARATION:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Failure(f"{path}: statement {number} not understood: {statement[:100]}")
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3))}
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances


def read_activity(path):
    entries = {}
    loader = False
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            line = line.rstrip("\n")
            # Skip the Tcl loop at the end that applies the table
            if loader or line.startswith("foreach "):
                loader = line != "}"
                continue
            if not line.strip() or line.startswith("#"):
                continue
            match = ENTRY.match(line)
            try:
                if not match:
                    raise ValueError
                entries[ESCAPE.sub(r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Failure(f"{path}:{number}: line not understood: {line[:100]}")
    if not entries:
        raise Failure(f"{path} holds no activity")
    return entries


def lookup(activity, pin, what):
    if pin not in activity:
        raise Failure(f"{what} {pin} has no activity entry")
    return activity[pin]


def gated_flops(instances, port):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))

    # Follow the clock tree and note the nearest gate above every flop
    behind = {}
    queue = [(port, None, None)]
    while queue:
        net, gate, driver = queue.pop()
        for name, pin in loads[net]:
            cell, pins = instances[name]
            kind = base(cell)
            if name == driver:
                continue
            if (kind in BUFFERS or kind in INVERTERS or kind.startswith("clkdlybuf")) and pin == "A":
                queue.append((pins.get("X") or pins.get("Y"), gate, name))
            elif re.match(r"s?dlclkp$", kind) and pin == "CLK":
                queue.append((pins.get("GCLK"), name, name))
            elif re.match(r"s?e?df", kind) and pin in ("CLK", "CLK_N"):
                behind[name] = gate
    return behind


def enable_source(net, drivers):
    # Follow buffers and inverters back, so that copies of one enable form one group
    inverted = False
    while net in drivers:
        net, flip = drivers[net]
        inverted ^= flip
    return f"~{net}" if inverted else net


def group_name(names):
    stems = [name.split("$", 1)[0] for name in names]
    prefix = os.path.commonprefix(stems)
    while prefix and not all(stem[len(prefix):len(prefix) + 1] in ("", ".", "[") for stem in stems):
        prefix = prefix[:-1]
    return prefix.rstrip(".[") or "(top)"


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(top)"


def report(args):
    if not args.run.strip():
        raise Failure("no run name given")
    for path in (args.netlist, args.activity):
        if not Path(path).is_file():
            raise Failure(f"{path} is missing")
    say(f"reading {args.netlist}")
    instances = read_netlist(args.netlist)
    say(f"reading {args.activity}")
    activity = read_activity(args.activity)
    say(f"{len(instances)} instances, {len(activity)} activity entries")

    # Check the clock of the workload
    edges, _ = lookup(activity, args.clock_port, "clock port")
    clock_mhz = edges / 2e6
    if abs(clock_mhz / args.clock_mhz - 1) > RATE_TOLERANCE:
        raise Failure(f"{args.clock_port} toggles at {clock_mhz:.2f} MHz in the activity, not {args.clock_mhz} MHz")

    behind = gated_flops(instances, args.clock_port)
    if not behind:
        raise Failure(f"the clock network from port {args.clock_port} reaches no flop")
    drivers = {}
    for cell, pins in instances.values():
        if base(cell) in BUFFERS and "X" in pins:
            drivers[pins["X"]] = (pins.get("A"), False)
        elif base(cell) in INVERTERS and "Y" in pins:
            drivers[pins["Y"]] = (pins.get("A"), True)

    # Group the flops
    groups = defaultdict(list)
    stray = []
    for name, (cell, pins) in instances.items():
        kind = base(cell)
        if not re.match(r"s?e?df", kind):
            continue
        if name not in behind:
            stray.append(name)
        gate = behind.get(name)
        if gate:
            groups[("gated", gate)].append(name)
        elif re.match(r"s?edfxtp$", kind):
            if "DE" not in pins:
                raise Failure(f"enable flop {name} has no DE connection")
            groups[("enable", enable_source(pins["DE"], drivers))].append(name)
        else:
            groups[("free", unit_of(name))].append(name)
    enabled_behind_gate = [name for key, names in groups.items() if key[0] == "gated"
                           for name in names if re.match(r"s?edfxtp", base(instances[name][0]))]
    say(f"{sum(len(names) for names in groups.values())} flops in {len(groups)} groups")

    # Find the duty of each group
    rows = []
    uneven = []
    for (kind, key), names in groups.items():
        if kind == "gated":
            gate = instances[key][1]
            test_toggles, test_duty = lookup(activity, f"{key}.SCE", "test enable")
            if test_toggles or test_duty:
                raise Failure(f"the test enable {key}.SCE is not held low on the workload")
            toggles, duty = lookup(activity, f"{key}.GATE", "gate enable")
            source = f"{key}.GATE ({gate['GATE']})"
            nets = 1
        elif kind == "enable":
            pins = [lookup(activity, f"{name}.DE", "enable pin") for name in names]
            if max(pin[1] for pin in pins) - min(pin[1] for pin in pins) > SPREAD:
                uneven.append(key)
            toggles = sum(pin[0] for pin in pins) / len(pins)
            duty = sum(pin[1] for pin in pins) / len(pins)
            nets = len({instances[name][1]["DE"] for name in names})
            source = key
        else:
            toggles, duty, nets, source = 0.0, 1.0, 0, "none"
        clocked = sum(lookup(activity, f"{name}.CLK", "clock pin")[0] for name in names) / len(names) / edges
        label = group_name(names) + (" (no enable)" if kind == "free" else "")
        rows.append((label, kind, names, duty, toggles / (edges / 2), clocked, nets, source))
    rows.sort(key=lambda row: (-round(len(row[2]) * (1 - row[3]), 6), natural(row[0])))

    lines = [f"Enable duty on the workload, run {args.run}",
             f"activity {args.activity}",
             f"netlist {args.netlist}",
             f"clock {args.clock_port} at {clock_mhz:.2f} MHz in the activity ({args.clock_mhz} MHz given)", ""]
    width = max(len(row[0]) for row in rows)
    lines.append("Register groups, by flop-cycles saved per cycle")
    lines.append(f"  {'group':<{width}} {'kind':<7} {'flops':>6} {'duty':>7} {'saved':>8} "
                 f"{'toggles':>8} {'clocked':>8} {'nets':>5}  enable")
    for label, kind, names, duty, toggles, clocked, nets, source in rows:
        lines.append(f"  {label:<{width}} {kind:<7} {len(names):>6} {duty:>7.4f} {len(names) * (1 - duty):>8.2f} "
                     f"{toggles:>8.4f} {clocked:>8.4f} {nets:>5}  {source}")
    lines += ["  Duty is the fraction of cycles the enable (DE, or the gate's GATE) is high, and saved is",
              "  flops x (1 - duty). Toggles are the enable's transitions per cycle, and clocked is the rising",
              "  clock edges per cycle at the flops' own CLK pins. An enable group follows its DE nets back",
              "  through buffers and inverters (~ marks an odd number of inverters). A gated group already",
              "  makes its saving through its gate."]
    if enabled_behind_gate:
        lines.append(f"  {len(enabled_behind_gate)} enable flops sit behind a gate and are counted with the gate, "
                     f"such as {enabled_behind_gate[0]}.")
    if uneven:
        lines.append(f"  {len(uneven)} enable groups have DE pins whose duties differ by more than {SPREAD}, "
                     f"such as the one of {uneven[0]}; their mean is shown.")
    if stray:
        lines.append(f"  {len(stray)} flops are not on the clock network, such as {stray[0]}.")
    lines.append("")

    # Sum per unit
    units = defaultdict(lambda: {"enable": 0, "gated": 0, "free": 0, "high": 0.0})
    for _, kind, names, duty, *_ in rows:
        for name in names:
            units[unit_of(name)][kind] += 1
            units[unit_of(name)]["high"] += duty
    lines.append("Per unit")
    lines.append(f"  {'unit':<20} {'enable':>7} {'gated':>7} {'free':>7} {'duty':>7} {'saved':>9}")
    total = {"enable": 0, "gated": 0, "free": 0, "high": 0.0}
    for unit, counts in sorted(units.items(), key=lambda item: natural(item[0])):
        flops = counts["enable"] + counts["gated"] + counts["free"]
        lines.append(f"  {unit:<20} {counts['enable']:>7} {counts['gated']:>7} {counts['free']:>7} "
                     f"{counts['high'] / flops:>7.4f} {flops - counts['high']:>9.2f}")
        total = {key: total[key] + counts[key] for key in total}
    flops = total["enable"] + total["gated"] + total["free"]
    lines.append(f"  {'all':<20} {total['enable']:>7} {total['gated']:>7} {total['free']:>7} "
                 f"{total['high'] / flops:>7.4f} {flops - total['high']:>9.2f}")
    lines.append("  Duty is weighted by flops, with duty 1 for the free ones.")
    lines.append("")

    # List the macro ports
    macros = sorted(name for name, (cell, _) in instances.items() if cell.startswith("sky130_sram_"))
    lines.append("Macro ports, fraction of cycles selected")
    lines.append(f"  {'macro':<20} {'port 0':>7} {'port 1':>7}")
    for name in macros:
        port0 = 1 - lookup(activity, f"{name}.csb0", "macro select")[1]
        port1 = 1 - lookup(activity, f"{name}.csb1", "macro select")[1]
        lines.append(f"  {name:<20} {port0:>7.4f} {port1:>7.4f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    say(f"{len(rows)} groups and {len(macros)} macros; report in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--clock-port", default="acq_clk")
    parser.add_argument("--clock-mhz", type=float, default=81.84)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        report(args)
    except (Failure, OSError) as error:
        say(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
