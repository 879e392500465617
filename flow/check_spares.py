#!/usr/bin/env python3
"""Check that the spare cells of a routed DEF are as they were placed, tied and chained."""

import argparse
import re
import sys

SPARE = re.compile(r"^(spare_\d+)_([a-z]+)(?:_(\d+))?$")
REPEATER = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*)_\d+$")
FLOP_INPUTS = {"D": "low", "RESET_B": "high"}


def read_def(path):
    """Return the components {name: (master, status, x, y, orient)} and pins {(inst, pin): net}."""
    components = {}
    pins = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "components" and text.startswith("- "):
                match = re.match(r"- (\S+) (\S+)(?: \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", text)
                if not match:
                    raise SystemExit(f"check_spares: unread component line in {path}: {text[:80]}")
                name = match.group(1).replace("\\", "")
                components[name] = (match.group(2), match.group(3), match.group(4), match.group(5), match.group(6))
            elif section == "nets":
                if text.startswith("- "):
                    current = text.split()[1].replace("\\", "")
                    nets[current] = []
                    text = text[2 + len(text.split()[1]):]
                if current is None:
                    continue
                head = text.split("+", 1)[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    inst = inst.replace("\\", "")
                    nets[current].append((inst, pin))
                    pins[(inst, pin)] = current
                if "+" in text or text.endswith(";"):
                    current = None
    if not components or not nets:
        raise SystemExit(f"check_spares: {path} has no components or no nets")
    return components, pins, nets


def chained(name, pins, nets, components, scan_data_pin, scan_output_pin):
    """A flop is chained when its scan input comes from a scan flop or the scan-in pin and its
    output reaches a scan input or the scan-out pin, through repeaters only."""
    def walk(net, forward):
        seen = set()
        front = [net]
        while front:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in nets.get(net, []):
                if inst == "PIN":
                    if forward and pin.startswith("scan_out"):
                        return True
                    if not forward and pin.startswith("scan_in"):
                        return True
                    continue
                if inst == name:
                    continue
                master = components.get(inst, ("",))[0]
                if REPEATER.search(master):
                    if forward and pin == "A":
                        front += [pins[(inst, out)] for out in ("X", "Y") if (inst, out) in pins]
                    if not forward and pin in ("X", "Y") and (inst, "A") in pins:
                        front.append(pins[(inst, "A")])
                elif forward and pin == scan_data_pin:
                    return True
                elif not forward and pin == scan_output_pin and (inst, scan_data_pin) in pins:
                    return True
        return False

    data = pins.get((name, scan_data_pin))
    output = pins.get((name, scan_output_pin))
    return data is not None and output is not None and walk(data, False) and walk(output, True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="DEF where the spares were fixed in place")
    parser.add_argument("--routed", required=True, help="routed DEF to check")
    parser.add_argument("--base", help="routed DEF of the base, for a metal-only revision: spares "
                        "whose pins changed from it are listed as used and not checked for ties")
    parser.add_argument("--min-spares", type=int, default=1)
    parser.add_argument("--max-reach", type=float, help="most that a register may lie from a spare, um")
    parser.add_argument("--dbu", type=int, default=1000, help="DEF units per um")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, to count the area of logic and spares apart")
    args = parser.parse_args()

    print(f"check_spares: reading {args.placed}")
    placed, _, _ = read_def(args.placed)
    print(f"check_spares: reading {args.routed}")
    routed, pins, nets = read_def(args.routed)
    base_pins = None
    if args.base:
        print(f"check_spares: reading {args.base}")
        _, base_pins, _ = read_def(args.base)

    spares = sorted(name for name in placed if SPARE.match(name))
    if len(spares) < args.min_spares:
        sys.exit(f"check_spares: FAIL, {len(spares)} spares in {args.placed}, fewer than {args.min_spares}")

    def spare_pin_map(pin_nets):
        result = {}
        for (inst, pin), net in pin_nets.items():
            if inst.startswith("spare_"):
                result.setdefault(inst, {})[pin] = net
        return result

    spare_pins = spare_pin_map(pins)
    base_spare_pins = spare_pin_map(base_pins) if base_pins is not None else {}
    faults = []
    used = []
    counts = {}
    for name in spares:
        cluster, kind, _ = SPARE.match(name).groups()
        if name not in routed:
            faults.append(f"{name} is missing")
            continue
        master, _, x, y, orient = routed[name]
        if master != placed[name][0]:
            faults.append(f"{name} is {master}, placed as {placed[name][0]}")
        if (x, y, orient) != placed[name][2:]:
            faults.append(f"{name} stands at {x} {y} {orient}, placed at {' '.join(placed[name][2:])}")
        if kind == "tie":
            continue
        counts[master] = counts.get(master, 0) + 1
        if base_pins is not None:
            before = base_spare_pins.get(name, {})
            after = spare_pins.get(name, {})
            changed = [pin for pin in set(before) | set(after) if before.get(pin) != after.get(pin)]
            if changed:
                used.append(f"{name} ({master}), pins {' '.join(sorted(set(changed)))}")
                continue
        if kind == "flop":
            for pin, tie in FLOP_INPUTS.items():
                if pins.get((name, pin)) != f"{cluster}_{tie}":
                    faults.append(f"{name}/{pin} is on {pins.get((name, pin))}, not {cluster}_{tie}")
            if not chained(name, pins, nets, routed, "SCD", "Q"):
                faults.append(f"{name} is not a link of a scan chain")

    # Check each unused gate: every input on the low tie, the output on no load
    by_inst = spare_pins
    for name in spares:
        cluster, kind, _ = SPARE.match(name).groups()
        if kind in ("tie", "flop") or any(entry.startswith(name + " ") for entry in used):
            continue
        for pin, net in by_inst.get(name, {}).items():
            if pin in ("X", "Y"):
                others = [entry for entry in nets.get(net, []) if entry[0] != name]
                if others:
                    faults.append(f"{name}/{pin} drives {len(others)} pins on {net}")
            elif pin not in ("VPWR", "VGND", "VPB", "VNB") and net != f"{cluster}_low":
                faults.append(f"{name}/{pin} is on {net}, not {cluster}_low")

    # Measure how far each register lies from the nearest spare, and from the nearest spare flop
    if args.max_reach:
        register_pattern = re.compile(r"__(s?df|s?edf|s?dlclkp|dlx)\w*_\d+$")
        scale = float(args.dbu)
        spares_at = [(int(routed[name][2]), int(routed[name][3]), SPARE.match(name).group(2))
                     for name in spares if name in routed and routed[name][2] is not None]
        cell = int(args.max_reach * scale)
        buckets = {}
        for x, y, kind in spares_at:
            buckets.setdefault((x // cell, y // cell), []).append((x, y, kind))

        def nearest(x, y, kinds=None):
            best = None
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for sx, sy, kind in buckets.get((x // cell + dx, y // cell + dy), []):
                        if kinds and kind not in kinds:
                            continue
                        d = ((sx - x) ** 2 + (sy - y) ** 2) ** 0.5 / scale
                        if best is None or d < best:
                            best = d
            return best

        worst = (0.0, None)
        worst_flop = (0.0, None)
        registers = 0
        for name, (master, _, x, y, _) in routed.items():
            if SPARE.match(name) or x is None or not register_pattern.search(master):
                continue
            registers += 1
            x, y = int(x), int(y)
            d = nearest(x, y)
            d = float("inf") if d is None else d
            if d > worst[0]:
                worst = (d, name)
            d = nearest(x, y, {"flop"})
            d = float("inf") if d is None else d
            if d > worst_flop[0]:
                worst_flop = (d, name)
        print(f"check_spares: {registers} registers, the farthest {worst[0]:.1f} um from a spare ({worst[1]}), "
              f"{worst_flop[0]:.1f} um from a spare flop ({worst_flop[1]})")
        if worst[0] > args.max_reach:
            faults.append(f"{worst[1]} lies {worst[0]:.1f} um from the nearest spare, more than {args.max_reach} um")

    # Count logic and spares apart, leaving out fill, decap, taps and diodes
    if args.lef:
        sizes = {}
        for lef in args.lef:
            for block in re.split(r"^MACRO ", open(lef).read(), flags=re.M)[1:]:
                size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block, re.M)
                if size:
                    sizes[block.split()[0]] = float(size.group(1)) * float(size.group(2))
        physical = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)")
        logic = [0, 0.0]
        spare = [0, 0.0]
        for name, (master, *_rest) in routed.items():
            if physical.search(master) or master.startswith("sky130_sram"):
                continue
            if master not in sizes:
                sys.exit(f"check_spares: no size for {master} in the LEF files")
            entry = spare if name.startswith("spare_") else logic
            entry[0] += 1
            entry[1] += sizes[master]
        print(f"check_spares: logic {logic[0]} cells, {logic[1]:.0f} um2; spares {spare[0]} cells, {spare[1]:.0f} um2, "
              f"{100 * spare[1] / logic[1]:.2f} % of the logic's area")

    for master in sorted(counts):
        print(f"check_spares: {counts[master]} x {master}")
    for entry in used:
        print(f"check_spares: used {entry}")
    print(f"check_spares: {len(spares)} spares, {len(used)} used, {len(faults)} faults")
    for fault in faults[:40]:
        print(f"check_spares: {fault}")
    if faults:
        sys.exit("check_spares: FAIL")
    print("check_spares: PASS")


if __name__ == "__main__":
    main()
