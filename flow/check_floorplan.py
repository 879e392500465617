#!/usr/bin/env python3
"""Floorplan and scan check of a placed DEF against the plan and the flow's settings."""
import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

REPEATER = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|inv|clkinv|bufinv)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"__s(e)?df\w+$")
PHYSICAL = re.compile(r"__(tap|fill|decap)\w*$")
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, passed, text):
        print(f"check_floorplan: {'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1


def read_settings(paths):
    settings = {}
    for path in paths:
        for name, value in re.findall(r"^set (\w+) (.+)$", Path(path).read_text(), re.M):
            settings[name] = value.strip().strip("{}")
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_pins(path, prefix):
    """Centres of a macro's pins whose names start with the prefix, from its LEF."""
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", Path(path).read_text(), re.M | re.S):
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if name.startswith(prefix) and rect:
            x1, y1, x2, y2 = map(float, rect.groups())
            pins[name] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return pins


def read_goals(path):
    """Goals of a sign-off configuration and the limits file that it includes, by figure."""
    config = tomllib.loads(Path(path).read_text())
    goals = {}
    included = config.get("include")
    if included:
        goals.update(read_goals(included))
    for goal in config.get("goal", []):
        goals[goal["figure"]] = goal
    return goals


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"die": die, "components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": []}

    for line in section(text, "COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", line)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, float(x) / unit, float(y) / unit, orient)

    for entry in section(text, "PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        rects = re.findall(r"LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        x0, y0 = (float(place.group(1)) / unit, float(place.group(2)) / unit) if place else (0.0, 0.0)
        shapes = [(layer, x0 + float(a) / unit, y0 + float(b) / unit, x0 + float(c) / unit, y0 + float(d) / unit)
                  for layer, a, b, c, d in rects]
        design["pins"][match.group(1)] = (match.group(2), shapes, "USE POWER" in entry or "USE GROUND" in entry)

    for entry in section(text, "BLOCKAGES").split(";"):
        match = re.search(r"PLACEMENT(.*?)RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        if match:
            design["blockages"].append(("SOFT" in match.group(1),
                                        *[float(v) / unit for v in match.groups()[1:]]))

    for entry in section(text, "NETS").split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if match:
            head = entry.split("+")[0]
            design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)

    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+)", text, re.M):
        x, y = float(x) / unit, float(y) / unit
        design["rows"].append((x, y, x + int(count) * float(step) / unit))
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--floorplan-log")
    parser.add_argument("--config")
    parser.add_argument("--start-utilization", type=float, help="the outline's starting utilization, per cent")
    parser.add_argument("--aspect", type=float, help="the core's width over height")
    parser.add_argument("--max-utilization", type=float, required=True, help="most placed utilization, per cent")
    parser.add_argument("--chain-spread", type=int, default=2,
                        help="most flops between the longest and the shortest scan chain")
    parser.add_argument("--routed", action="store_true",
                        help="a routed DEF: no blockages are written, and fill is left out of the utilization")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_sizes(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    check = Check()
    number = lambda name: float(settings[name])

    # Settings and size of the outline
    die = design["die"]
    if args.start_utilization is not None:
        check.expect(not settings.get("core_size") and abs(number("core_utilization") * 100 - args.start_utilization) < 1e-6,
                     f"outline from the utilization setting {settings['core_utilization']} (target {args.start_utilization:g} %)")
    if args.aspect is not None:
        check.expect(abs(number("core_aspect") - args.aspect) < 1e-9, f"aspect setting {settings['core_aspect']} (target {args.aspect:g})")
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    goals = read_goals(args.config) if args.config else {}
    if "die_area_um2" in goals:
        limit = goals["die_area_um2"].get("max")
        check.expect(limit is not None and die_w * die_h <= limit, f"die {die_w:.2f} x {die_h:.2f} um, {die_w * die_h:,.0f} um2 against the limit's goal (at most {limit:,.0f})")
    if "die_aspect" in goals:
        low, high = goals["die_aspect"].get("min"), goals["die_aspect"].get("max")
        check.expect(low is not None and high is not None and low <= die_w / die_h <= high,
                     f"die width over height {die_w / die_h:.4f} against the limit's goal (from {low} to {high})")
    if args.start_utilization is None and "die_area_um2" not in goals:
        check.expect(False, "the outline has a target: --start-utilization or the configuration's die_area_um2 goal")

    # Macros: rows, orientation, spacing and top edges
    master = settings["macro_master"]
    macros = {name: value for name, value in components.items() if value[0] == master}
    width, height = sizes[master]
    check.expect(len(macros) == 6, f"{len(macros)} macros of {master}")
    rows = {"north": settings["north_row"].split(), "south": settings["south_row"].split()}
    orients = {"north": settings["north_orient"], "south": settings["south_orient"]}
    boxes = {}
    for row, wrappers in rows.items():
        for wrapper in wrappers:
            name = f"{wrapper}.u_sram"
            if name not in macros:
                check.expect(False, f"{name} is placed")
                continue
            _, x, y, orient = macros[name]
            boxes[wrapper] = (x, y, x + width, y + height)
            check.expect(ORIENT.get(orient) == orients[row], f"{name} is {ORIENT.get(orient, orient)} in the {row} row")
            offset = (y + height) % float(settings["top_edge_grid"])
            check.expect(abs(offset - float(settings["top_edge_offset"])) < 0.3,
                         f"{name} top edge {y + height:.2f} lies {offset:.2f} um above the {settings['top_edge_grid']} um grid")

    # The core is the box that the rows span
    row_height = sizes[settings["tap_master"]][1]
    core_lx = min(row[0] for row in design["rows"])
    core_ly = min(row[1] for row in design["rows"])
    core_ux = max(row[2] for row in design["rows"])
    core_uy = max(row[1] for row in design["rows"]) + row_height
    core_w, core_h = core_ux - core_lx, core_uy - core_ly
    if args.aspect is not None:
        check.expect(abs(core_w / core_h - args.aspect) < 0.03, f"core {core_w:.1f} x {core_h:.1f} um, aspect {core_w / core_h:.3f}")
    if settings.get("core_size"):
        want_w, want_h = map(float, settings["core_size"].split())
        check.expect(abs(core_w - want_w) < 0.5 and abs(core_h - want_h) < 0.5,
                     f"core {core_w:.2f} x {core_h:.2f} um (setting {want_w:.2f} x {want_h:.2f})")

    inset = number("row_inset")
    for row, wrappers in rows.items():
        placed = [boxes[w] for w in wrappers if w in boxes]
        for box in placed:
            edge = core_uy - box[3] if row == "north" else box[1] - core_ly
            check.expect(abs(edge - inset) < 4.0, f"{row} macro at x {box[0]:.1f} sits {edge:.2f} um inside the core edge (plan {inset:.0f})")
        placed.sort()
        for left, right in zip(placed, placed[1:]):
            gap = right[0] - left[2]
            check.expect(abs(gap - number("macro_gap")) < 1.0, f"{row} row gap {gap:.2f} um (plan {settings['macro_gap']})")
        if placed:
            east = core_ux - placed[-1][2]
            check.expect(abs(east - number("east_margin")) < 1.0, f"{row} row ends {east:.2f} um from the east edge (plan {settings['east_margin']})")
            check.expect(placed[0][0] - core_lx >= number("least_west_strip"), f"{row} west strip {placed[0][0] - core_lx:.1f} um")
    for a in boxes:
        for b in boxes:
            if a < b:
                ba, bb = boxes[a], boxes[b]
                apart = ba[2] <= bb[0] or bb[2] <= ba[0] or ba[3] <= bb[1] or bb[3] <= ba[1]
                check.expect(apart, f"{a} and {b} do not overlap")

    # Keep-outs: a soft blockage of the set width around every macro face
    keepout = number("macro_keepout")
    check.expect(keepout >= 40.0, f"keep-out setting {keepout} um is at least 40")
    for wrapper, box in boxes.items():
        if args.routed:
            print(f"check_floorplan: skip  {wrapper} keep-out, because a routed DEF carries no placement blockages; the placed design's check holds it")
            continue
        want = (max(box[0] - keepout, core_lx), max(box[1] - keepout, core_ly),
                min(box[2] + keepout, core_ux), min(box[3] + keepout, core_uy))
        covered = any(soft and x0 <= want[0] + 0.01 and y0 <= want[1] + 0.01 and x1 >= want[2] - 0.01 and y1 >= want[3] - 0.01
                      for soft, x0, y0, x1, y1 in design["blockages"])
        check.expect(covered, f"{wrapper} has a soft blockage {keepout:.0f} um round every face")

    # Utilization: cells, taps and macros over the core
    filler = re.compile(r"__(fill|decap)_\d+$")
    area = sum(sizes[m][0] * sizes[m][1] for m, _, _, _ in components.values()
               if m in sizes and not (args.routed and filler.search(m)))
    utilization = 100.0 * area / (core_w * core_h)
    check.expect(utilization <= args.max_utilization,
                 f"placed utilization {utilization:.1f} % (cells, taps and macros; at most {args.max_utilization:g} %)")
    if args.floorplan_log:
        match = re.search(r"at ([\d.]+) % utilization", Path(args.floorplan_log).read_text())
        start = float(match.group(1)) if match else -1
        if args.start_utilization is not None:
            check.expect(abs(start - args.start_utilization) < 0.5, f"start utilization {start:.1f} % (synthesized cells and macros)")
        else:
            check.expect(0 < start <= args.max_utilization, f"start utilization {start:.1f} % (synthesized cells and macros)")

    # Pins: sides, channels and layers
    pins = design["pins"]
    signal_pins = {name: value for name, value in pins.items() if not value[2]}
    allowed = {"met1", "met2", "met3", "met4"}
    top_layer = settings["signal_layers"].split("-")[-1]
    check.expect(top_layer == "met4", f"signal layers {settings['signal_layers']} end at met4")
    off_layer = [name for name, (_, shapes, _) in signal_pins.items() if any(s[0] not in allowed for s in shapes)]
    check.expect(not off_layer, f"every signal pin on met1 to met4 {off_layer[:3]}")
    for name, (_, shapes, supply) in pins.items():
        if supply:
            check.expect(all(s[0] == "met5" for s in shapes), f"supply pin {name} on met5, {len(shapes)} stripes")

    # Sign-off feed points on the met5 stripes of their nets
    if args.config:
        sources = tomllib.loads(Path(args.config).read_text()).get("power", {}).get("sources", {})
        for net in (name for name, value in pins.items() if value[2]):
            shapes = pins[net][1]
            points = sources.get(net, [])
            off = [point for point in points if not any(
                layer == point[0] and x1 <= point[1] <= x2 and y1 <= point[2] <= y2 for layer, x1, y1, x2, y2 in shapes)]
            check.expect(points and not off, f"{len(points)} feed points of {net} on its stripes {off[:2]}")

    def centre(name):
        shapes = signal_pins[name][1]
        return ((shapes[0][1] + shapes[0][3]) / 2, (shapes[0][2] + shapes[0][4]) / 2)

    def side(name):
        x, y = centre(name)
        return min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]

    def group(pattern):
        return [name for name in signal_pins if re.fullmatch(pattern, name)]

    west = group(r"in_data\[\d+\]|in_valid|in_ready|rst_n")
    north = group(r"res_data\[\d+\]|res_valid|res_ready|done")
    scan = group(r"scan_in\[\d+\]|scan_out\[\d+\]|scan_en|test_mode")
    check.expect(len(west) == 35 and all(side(n) == "west" for n in west), f"{len(west)} link and reset pins on the west edge")
    north_x = (boxes[rows["north"][1]][2], boxes[rows["north"][2]][0])
    check.expect(len(north) == 35 and all(side(n) == "north" and north_x[0] <= centre(n)[0] <= north_x[1] for n in north),
                 f"{len(north)} result pins on the north edge between {rows['north'][1]} and {rows['north'][2]}")
    clock_x = (boxes[rows["south"][0]][2], boxes[rows["south"][1]][0])
    check.expect("acq_clk" in signal_pins and side("acq_clk") == "south" and clock_x[0] <= centre("acq_clk")[0] <= clock_x[1],
                 f"acq_clk on the south edge between {rows['south'][0]} and {rows['south'][1]}")
    channel = settings.get("scan_channel", "").split()
    if channel:
        span = (boxes[channel[0]][2], boxes[channel[1]][0])
        where = f"between {channel[0]} and {channel[1]}"
    else:
        span = (die[0], boxes[rows["south"][0]][0])
        where = "in the west strip"
    check.expect(len(scan) == 34 and all(side(n) == "south" and span[0] <= centre(n)[0] <= span[1] for n in scan),
                 f"{len(scan)} scan pins on the south edge {where}")

    # Scan chains, traced through buffers from each scan_in to its scan_out
    nets = design["nets"]
    readers = defaultdict(list)
    output_net = {}
    pin_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            readers[net].append((inst, pin))
    flops = {name for name, value in components.items() if SCAN_FLOP.search(value[0])}

    def repeater_output(inst, pin):
        """The output net of a buffer or inverter read at this pin, and whether it inverts."""
        if inst in components and REPEATER.search(components[inst][0]) and pin == "A":
            return pin_net.get((inst, "X")) or pin_net.get((inst, "Y")), bool(INVERTER.search(components[inst][0]))
        return None, False

    def follow(net, inverted=False):
        """Scan data pins and scan outputs reached from a net through buffers and inverters."""
        found = []
        for inst, pin in readers.get(net, []):
            if inst == "PIN" or (inst in flops and pin == "SCD"):
                found.append((inst, pin, inverted))
            else:
                out, inverts = repeater_output(inst, pin)
                if out:
                    found.extend(follow(out, inverted != inverts))
        return found

    def tree(port):
        """The nets that a port reaches through buffers and inverter pairs."""
        found = {pin_net.get(("PIN", port))}
        frontier = list(found)
        while frontier:
            net = frontier.pop()
            for inst, pin in readers.get(net, []):
                out, _ = repeater_output(inst, pin)
                if out and out not in found:
                    found.add(out)
                    frontier.append(out)
        return found

    chain_count = int(settings["chain_count"])
    chained = set()
    lengths = []
    ends = []
    for index in range(chain_count):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        length = 0
        last = None
        while True:
            steps = [step for step in follow(net) if step[0] in flops or step[:2] == ("PIN", f"scan_out[{index}]")]
            if len(steps) != 1 or steps[0][2]:
                break
            inst, pin, _ = steps[0]
            if inst == "PIN":
                break
            if inst in chained:
                steps = []
                break
            chained.add(inst)
            length += 1
            last = inst
            net = pin_net.get((inst, "Q"))
        whole = len(steps) == 1 and steps[0][0] == "PIN" and not steps[0][2]
        check.expect(whole and length > 0, f"chain {index}: scan_in[{index}] -> {length} flops -> scan_out[{index}]")
        lengths.append(length)
        ends.append(last)
    check.expect(len(chained) == len(flops), f"{len(chained)} of {len(flops)} scan flops in the chains")
    if lengths:
        check.expect(max(lengths) - min(lengths) <= args.chain_spread,
                     f"chain lengths {min(lengths)} to {max(lengths)} (spread at most {args.chain_spread})")

    # No chain ends on a synchronizer's first stage: reset from the raw reset, data from no such flop
    reset_nets = tree("rst_n")
    synchronizer = {inst for inst in flops if pin_net.get((inst, "RESET_B")) in reset_nets or pin_net.get((inst, "SET_B")) in reset_nets}
    outputs = {pin_net.get((inst, "Q")) for inst in synchronizer}
    first = {inst for inst in synchronizer if pin_net.get((inst, "D")) not in outputs}
    check.expect(bool(first), f"synchronizer first stages found: {sorted(first)}")
    check.expect(not (set(ends) & first), "no chain ends on a synchronizer's first stage")

    # Test enables: every scan flop and clock gate on the scan_en tree
    enable_nets = tree("scan_en")
    gates = {name for name, value in components.items() if "sdlclkp" in value[0]}
    loose = [inst for inst in flops | gates if pin_net.get((inst, "SCE")) not in enable_nets]
    check.expect(not loose, f"scan_en drives SCE of {len(flops)} flops and {len(gates)} clock gates {loose[:3]}")

    # One clock: every scan flop's clock comes from acq_clk through buffers and clock gates
    clock_nets = {pin_net.get(("PIN", "acq_clk"))}
    frontier = list(clock_nets)
    while frontier:
        net = frontier.pop()
        for inst, pin in readers.get(net, []):
            if inst not in components:
                continue
            master_name = components[inst][0]
            out = None
            if (REPEATER.search(master_name) or "clkinv" in master_name) and pin == "A":
                out = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
            elif "dlclkp" in master_name and pin == "CLK":
                out = pin_net.get((inst, "GCLK"))
            if out and out not in clock_nets:
                clock_nets.add(out)
                frontier.append(out)
    unclocked = [inst for inst in flops if pin_net.get((inst, "CLK")) not in clock_nets]
    check.expect(not unclocked, f"every scan flop clocked from acq_clk {unclocked[:3]}")

    # Slice strips: each read register within reach of its macro's read data pins
    reach = number("read_reach")
    data_pins = read_pins(next(path for path in args.lef if master in Path(path).name), "dout1")
    for wrapper in rows["north"] + rows["south"]:
        name = f"{wrapper}.u_sram"
        if name not in macros:
            continue
        _, mx, my, orient = macros[name]
        far = 0.0
        for pin, (px, py) in data_pins.items():
            x, y = mx + px, my + (height - py if orient == "FS" else py)
            frontier = [pin_net.get((name, pin))]
            while frontier:
                for inst, term in readers.get(frontier.pop(), []):
                    out, _ = repeater_output(inst, term)
                    if out:
                        frontier.append(out)
                    elif inst in components and inst != name:
                        _, cx, cy, _ = components[inst]
                        far = max(far, abs(cx - x) + abs(cy - y))
        check.expect(far <= reach, f"{wrapper} read registers within {far:.0f} um of dout1 (at most {reach:.0f})")

    print(f"check_floorplan: {check.failures} failures")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
