#!/usr/bin/env python3
"""Power report of a level"""

import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
LIBRARY = "sky130_fd_sc_hd__"
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
DECLARATION = ("input", "output", "inout", "wire", "assign", "module")
REGISTER = re.compile(r"^s?e?df")
GATE = re.compile(r"^s?dlclkp$")
BUFFERS = {"buf", "bufbuf", "bufinv", "inv", "clkbuf", "clkinv", "clkinvlp"}
PHYSICAL = {"fill": "fill", "tapvpwrvgnd": "tap", "decap": "decap", "diode": "diode"}
TOLERANCE_MW = 0.01


class Failure(Exception):
    pass


def say(text):
    print(f"power: {text}", flush=True)


def plain(name):
    return name.strip().lstrip("\\").strip()


def base(cell):
    if not cell.startswith(LIBRARY):
        return cell
    return re.sub(r"_\d+$", "", cell[len(LIBRARY):])


def sized(cell):
    return cell[len(LIBRARY):] if cell.startswith(LIBRARY) else cell


def kind(cell):
    name = base(cell)
    if cell.startswith("sky130_sram_"):
        return "macro"
    if name in PHYSICAL:
        return PHYSICAL[name]
    if GATE.match(name):
        return "gate"
    if REGISTER.match(name):
        return "register"
    if name in BUFFERS or name.startswith("clkdlybuf"):
        return "buffer"
    return "logic"


def read_table(path):
    cells = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            raise Failure(f"{path}:1: header is {header}, not {list(COLUMNS)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                watts = [float(field) for field in fields[2:]]
                cells[fields[0]] = (fields[1], watts[-1] * 1e3)
            except ValueError:
                raise Failure(f"{path}:{number}: line not understood ({len(fields)} fields): {line.strip()[:100]}")
    if not cells:
        raise Failure(f"{path} holds no instances")
    return cells


def read_figures(path):
    report = json.loads(Path(path).read_text())
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} has no figure {', '.join(missing)}")
    return report.get("name", "?"), {name: figures[name] for name in FIGURES}


def read_limits(args):
    path = Path(args.limits) if args.limits else None
    if args.config:
        config = tomllib.loads(Path(args.config).read_text())
        if "include" not in config:
            raise Failure(f"{args.config} includes no limits file")
        path = Path(config["include"])
    limits = tomllib.loads(path.read_text())
    return path, limits.get("power", {}).get("macro_mw", {})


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


def trace_clock(instances, port):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))

    # Walk the tree from the port, one net at a time
    network = {}
    sinks = []
    others = []
    queue = [(port, 0, None, None)]
    while queue:
        net, level, gate, driver = queue.pop()
        for name, pin in loads[net]:
            if name == driver:
                continue
            cell, pins = instances[name]
            role = kind(cell)
            output = None
            if role == "buffer" and pin == "A":
                output = pins.get("X") or pins.get("Y")
            elif role == "gate" and pin == "CLK":
                output = pins.get("GCLK")
            elif role == "register" and pin in ("CLK", "CLK_N"):
                sinks.append((name, "register", level, gate))
                continue
            elif role == "macro" and pin in ("clk0", "clk1"):
                sinks.append((f"{name}.{pin}", "macro", level, gate))
                continue
            if output is None or name in network:
                others.append(f"{name}.{pin} ({base(cell)})")
                continue
            network[name] = level + 1
            queue.append((output, level + 1, name if role == "gate" else gate, name))
    return network, sinks, others


def share_table(cells, network, macro_mw):
    rows = {}
    for label in ("fixed macro load", "macro clock pins", "clock buffers", "clock gates", "registers",
                  "combinational", "fill", "tap", "decap", "diode"):
        rows[label] = [0, 0.0]
    for name, (cell, power) in cells.items():
        role = kind(cell)
        if role == "macro":
            label = "macro clock pins"
            rows["fixed macro load"][0] += 1
            rows["fixed macro load"][1] += float(macro_mw.get(cell, 0.0))
        elif role == "gate":
            label = "clock gates"
        elif role == "buffer" and name in network:
            label = "clock buffers"
        elif role == "register":
            label = "registers"
        elif role in PHYSICAL.values():
            label = role
        else:
            label = "combinational"
        rows[label][0] += 1
        rows[label][1] += power
    return {label: row for label, row in rows.items() if row[0] or label not in PHYSICAL.values()}


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def unit_of(name, network):
    if name in network:
        return "clock tree"
    if "." not in name or name.startswith(("clk_", "clkbuf_", "clknet_", "clkload")):
        return "(top)"
    return name.split(".", 1)[0]


def masters(cells):
    counts = Counter(sized(cell) for cell in cells)
    return ", ".join(f"{master} x{count}" for master, count in sorted(counts.items()))


def report(args):
    if not args.run.strip():
        raise Failure("no run name given")
    for path in (args.instances, args.signoff_report, args.config or args.limits, args.netlist):
        if not Path(path).is_file():
            raise Failure(f"{path} is missing")
    lines = []
    say(f"reading {args.instances}")
    cells = read_table(args.instances)
    say(f"{len(cells)} instances, {sum(power for _, power in cells.values()):.3f} mW in the table")
    signoff_name, figures = read_figures(args.signoff_report)
    limits_path, macro_mw = read_limits(args)
    say(f"fixed macro loads from {limits_path}: {macro_mw or 'none'}")
    say(f"reading {args.netlist}")
    instances = read_netlist(args.netlist)
    say(f"{len(instances)} instances in the netlist")

    # Trace the clock network
    network, sinks, others = trace_clock(instances, args.clock_port)
    if not sinks:
        raise Failure(f"the clock network from port {args.clock_port} reaches no sink")
    unpriced = sorted(name for name in network if name not in cells)
    if unpriced:
        raise Failure(f"{len(unpriced)} clock cells have no line in {args.instances}, such as {unpriced[0]}")
    say(f"clock network of {args.clock_port}: {len(network)} cells, {len(sinks)} sinks, "
        f"{len(others)} other loads")

    # Sum the shares
    rows = share_table(cells, network, macro_mw)
    total = sum(row[1] for row in rows.values())
    unmatched = [name for name in cells if name not in instances]
    lines += [f"Power report of {signoff_name}, run {args.run}",
              f"table {args.instances}",
              f"figures {args.signoff_report}",
              f"netlist {args.netlist}", ""]
    lines.append("By share")
    theirs = [("clock", figures["clock_power_mw"]), ("sequential", figures["sequential_power_mw"]),
              ("combinational", figures["combinational_power_mw"]), ("macro", figures["macro_power_mw"]),
              ("total", figures["power_mw"])]
    lines.append(f"  {'share':<20} {'cells':>8} {'mW':>10}    {'sign-off share':<16} {'mW':>10}")
    ours = list(rows.items()) + [("total", [sum(row[0] for row in rows.values()) - rows["fixed macro load"][0], total])]
    for index, (label, (count, power)) in enumerate(ours):
        right = f"    {theirs[index][0]:<16} {theirs[index][1]:>10.3f}" if index < len(theirs) else ""
        lines.append(f"  {label:<20} {count:>8} {power:>10.3f}{right}")
    lines.append(f"  Registers are the cells named s?e?df* after {LIBRARY} (df, edf, sdf, sedf and the dfr, dfs,")
    lines.append("  dfb... forms of each), and clock gates are the cells named s?dlclkp*.")
    physical = [label for label in PHYSICAL.values() if label in rows]
    rest = {
        "macro": figures["macro_power_mw"] - rows["fixed macro load"][1] - rows["macro clock pins"][1],
        "clock": figures["clock_power_mw"] - rows["clock buffers"][1] - rows["clock gates"][1],
        "sequential": figures["sequential_power_mw"] - rows["registers"][1],
        "combinational": figures["combinational_power_mw"] - sum(rows[label][1] for label in ["combinational"] + physical),
    }
    rest = {share: round(value, 3) + 0.0 for share, value in rest.items()}
    lines.append(f"  Sign-off's macro = fixed macro load + macro clock pins {rest['macro']:+.3f} mW, clock = clock buffers"
                 f" + clock gates {rest['clock']:+.3f} mW,")
    lines.append(f"  sequential = registers {rest['sequential']:+.3f} mW, combinational = combinational + "
                 f"{' + '.join(physical)} {rest['combinational']:+.3f} mW.")
    unloaded = sorted({cell for cell, _ in cells.values() if kind(cell) == "macro" and cell not in macro_mw})
    if unloaded:
        lines.append(f"  The limits give no fixed load for {', '.join(unloaded)}.")
    if unmatched:
        lines.append(f"  {len(unmatched)} instances of the table are not in the netlist, such as {unmatched[0]}.")
    lines.append("")

    # Sum by unit
    units = defaultdict(lambda: [0, 0.0])
    for name, (_, power) in cells.items():
        units[unit_of(name, network)][0] += 1
        units[unit_of(name, network)][1] += power
    units["(fixed macro load)"] = list(rows["fixed macro load"])
    lines.append("By unit")
    lines.append(f"  {'unit':<24} {'cells':>8} {'mW':>10} {'share':>7}")
    for unit, (count, power) in sorted(units.items(), key=lambda item: (-round(item[1][1], 6), natural(item[0]))):
        lines.append(f"  {unit:<24} {count:>8} {power:>10.3f} {100 * power / total:>6.1f}%")
    lines.append("  A unit is the first part of the instance name. Cells whose names carry no unit, such as the")
    lines.append("  synthesized logic, the layout's buffers and the physical cells, fall in (top).")
    lines.append("")

    # List the clock network by cell size and level
    lines.append(f"Clock network of {args.clock_port}")
    lines.append(f"  {'master':<24} {'cells':>8} {'mW':>10}")
    by_master = defaultdict(lambda: [0, 0.0])
    for name in network:
        by_master[sized(cells[name][0])][0] += 1
        by_master[sized(cells[name][0])][1] += cells[name][1]
    for master, (count, power) in sorted(by_master.items()):
        lines.append(f"  {master:<24} {count:>8} {power:>10.3f}")
    lines.append("")
    last = max(network.values())
    lines.append(f"  {'level':>5} {'cells':>7} {'mW':>10} {'sinks':>7}  masters")
    for level in range(1, last + 1):
        members = [name for name, depth in network.items() if depth == level]
        driven = sum(1 for sink in sinks if sink[2] == level)
        power = sum(cells[name][1] for name in members)
        lines.append(f"  {level:>5} {len(members):>7} {power:>10.3f} {driven:>7}  "
                     f"{masters(cells[name][0] for name in members)}")
    lines.append(f"  {sum(1 for sink in sinks if sink[2] == last)} sinks are driven at the last level ({last}).")
    lines.append("")

    # Count the sinks behind each gate
    lines.append(f"  {'reached through':<52} {'registers':>9} {'macro pins':>10}")
    reach = defaultdict(lambda: [0, 0])
    for _, role, _, gate in sinks:
        reach[gate][0 if role == "register" else 1] += 1
    gates = sorted((name for name in network if kind(cells[name][0]) == "gate"), key=natural)
    for gate in gates + [None]:
        label = gate or "buffers only, no gate"
        lines.append(f"  {label:<52} {reach[gate][0]:>9} {reach[gate][1]:>10}")
    idle = [name for name, (cell, _) in cells.items() if kind(cell) == "gate" and name not in network]
    if idle:
        lines.append(f"  {len(idle)} clock gates are not on the clock network, such as {idle[0]}.")
    unclocked = sum(1 for cell, _ in cells.values() if kind(cell) == "register") - sum(
        1 for sink in sinks if sink[1] == "register")
    lines.append(f"  {unclocked} registers are not reached from {args.clock_port}, and {len(others)} other pins are"
                 f" loads on clock nets{': ' + ', '.join(others[:5]) if others else ''}.")

    # Check the parsing against sign-off's sums
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        raise Failure(f"total {total:.3f} mW is not within {TOLERANCE_MW} mW of power_mw "
                      f"{figures['power_mw']:.3f} mW in {args.signoff_report}")
    registers = rows["registers"][1]
    if abs(registers - figures["sequential_power_mw"]) > TOLERANCE_MW:
        raise Failure(f"registers {registers:.3f} mW are not within {TOLERANCE_MW} mW of sequential_power_mw "
                      f"{figures['sequential_power_mw']:.3f} mW in {args.signoff_report}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    say(f"total {total:.3f} mW, sign-off {figures['power_mw']:.3f} mW; report in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--signoff-report", required=True)
    limits = parser.add_mutually_exclusive_group(required=True)
    limits.add_argument("--limits")
    limits.add_argument("--config", help="sign-off configuration whose include names the limits, relative to here")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock-port", default="acq_clk")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        report(args)
    except (Failure, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        say(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
