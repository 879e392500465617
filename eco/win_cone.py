#!/usr/bin/env python3
"""Fan-in cones of register pins, as a Tcl script for the ECO"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"win_cone: {message}")


# Liberty: pin directions, constant outputs and which cells hold state
LIBERTY_TOKEN = re.compile(
    r'(?P<comment>/\*.*?\*/)'
    r'|(?P<group>\w+)\s*\((?P<args>(?:[^()"]|"[^"]*")*)\)\s*(?P<end>[{;])'
    r'|(?P<attribute>\w+)\s*:\s*(?P<value>"[^"]*"|[^;]*?)\s*;'
    r'|(?P<close>\})'
    r'|(?P<continuation>\\\n)'
    r'|(?P<space>\s+)',
    re.S,
)
STATE_GROUPS = {"ff", "ff_bank", "latch", "latch_bank", "statetable", "memory"}


def read_liberty(path, cells):
    text = open(path).read()
    stack = []
    types = {}
    cell = None
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: can't read {text[position:position + 40]!r}")
        position = match.end()
        if match.group("group"):
            if match.group("end") == ";":
                continue
            kind = match.group("group")
            name = match.group("args").strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = {"pins": {}, "functions": {}, "state": False, "buses": {}}
                cells[name] = cell
            elif kind == "type":
                types[name] = {}
            elif cell is not None and kind in STATE_GROUPS:
                cell["state"] = True
        elif match.group("attribute"):
            if not stack:
                continue
            attribute = match.group("attribute")
            value = match.group("value").strip('"').strip()
            kind, name = stack[-1]
            if kind == "type":
                types[name][attribute] = value
            elif cell is not None and kind in ("pin", "bus") and stack[-2][0] == "cell":
                if attribute == "direction":
                    cell["pins"][name] = value
                elif attribute == "function":
                    cell["functions"][name] = value
                elif attribute == "bus_type" and kind == "bus":
                    cell["buses"][name] = value
        elif match.group("close"):
            if not stack:
                fail(f"{path}: unbalanced braces")
            kind, name = stack.pop()
            if kind == "cell" and len(stack) == 1:
                for bus, bus_type in cell["buses"].items():
                    if bus_type not in types:
                        fail(f"{path}: bus {bus} has the unknown type {bus_type}")
                    cell["buses"][bus] = (int(types[bus_type]["bit_from"]), int(types[bus_type]["bit_to"]))
                cell = None
    if stack:
        fail(f"{path}: unbalanced braces")


# Verilog: one flat module of cells, wires and assignments
NAME = r'(?:\\\S+|[A-Za-z_][\w$]*)'
BIT = re.compile(rf'\s*({NAME})\s*(\[\s*\d+\s*\])?\s*')
CONSTANT = re.compile(r"\s*(\d+)'([bh])([0-9a-fA-FxXzZ]+)\s*")


def net_name(name, index):
    name = name[1:] if name.startswith("\\") else name
    return name + (re.sub(r"\s", "", index) if index else "")


def split_top(text, separator=","):
    parts, depth, start = [], 0, 0
    for position, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return parts


def read_bits(expression, widths, where):
    """The nets of an expression, most significant first: a name, a bit, a constant or a concatenation"""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(read_bits(part, widths, where))
        return bits
    match = CONSTANT.fullmatch(expression)
    if match:
        width, base, digits = int(match.group(1)), match.group(2), match.group(3)
        if re.search(r"[xXzZ]", digits):
            fail(f"{where}: an undefined constant {expression}")
        value = int(digits, 2 if base == "b" else 16)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    match = BIT.fullmatch(expression)
    if match:
        name = net_name(match.group(1), match.group(2))
        if not match.group(2) and name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]
    fail(f"{where}: can't read the connection {expression!r}")


def read_netlist(path, top, library):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"no module {top} in {path}")
    statements = match.group(1).split(";")
    statements[0] = ""

    ports = {}
    widths = {}
    assigns = []
    instances = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire"):
            found = re.fullmatch(r"(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)", statement, re.S)
            names = [name.strip() for name in found.group(5).split(",")]
            for name in names:
                if not re.fullmatch(NAME, name):
                    fail(f"can't read the declaration {statement[:60]!r}")
                name = net_name(name, None)
                if found.group(2):
                    widths[name] = (int(found.group(3)), int(found.group(4)))
                if keyword != "wire":
                    ports[name] = keyword
            continue
        if keyword == "assign":
            found = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if not found:
                fail(f"can't read the assignment {statement[:60]!r}")
            assigns.append((found.group(1), found.group(2)))
            continue
        found = re.fullmatch(rf"(\w+)\s+({NAME})\s*\((.*)\)", statement, re.S)
        if not found:
            fail(f"unknown statement {statement[:60]!r}")
        master, name, connections = found.groups()
        if master not in library:
            fail(f"cell {name} is a {master}, which no library holds")
        pins = []
        for connection in split_top(connections):
            connection = connection.strip()
            if not connection:
                continue
            pin = re.fullmatch(r"\.(\w+)\s*\((.*)\)", connection, re.S)
            if not pin:
                fail(f"cell {name}: can't read the connection {connection[:60]!r}")
            pins.append((pin.group(1), pin.group(2)))
        instances.append((master, net_name(name, None), pins))

    # Expand the ports to bits
    port_bits = {}
    for name, direction in ports.items():
        if name in widths:
            high, low = widths[name]
            for bit in range(min(high, low), max(high, low) + 1):
                port_bits[f"{name}[{bit}]"] = direction
        else:
            port_bits[name] = direction

    # Expand each cell's pins to bits, buses by their Liberty range
    cells = []
    for master, name, pins in instances:
        cell = library[master]
        bits = []
        for pin, expression in pins:
            nets = read_bits(expression, widths, f"cell {name} pin {pin}")
            if pin in cell["buses"]:
                high, low = cell["buses"][pin]
                indices = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
                if len(nets) != len(indices):
                    fail(f"cell {name}: bus {pin} takes {len(indices)} bits, not {len(nets)}")
                direction = cell["pins"].get(pin)
                bits.extend((f"{pin}[{index}]", net, direction) for index, net in zip(indices, nets))
            else:
                if len(nets) > 1:
                    fail(f"cell {name}: pin {pin} takes one bit, not {len(nets)}")
                direction = cell["pins"].get(pin)
                bits.extend((pin, net, direction) for net in nets)
        for pin, net, direction in bits:
            if direction not in ("input", "output"):
                fail(f"cell {name} ({master}): pin {pin} has the direction {direction}")
        cells.append((master, name, bits))

    aliases = {}
    for left, right in assigns:
        left_bits = read_bits(left, widths, "assign")
        right_bits = read_bits(right, widths, "assign")
        if len(left_bits) != len(right_bits):
            fail(f"the assignment {left} = {right} joins {len(left_bits)} bits to {len(right_bits)}")
        for target, source in zip(left_bits, right_bits):
            if target in aliases:
                fail(f"net {target} is assigned twice")
            aliases[target] = source
    return port_bits, cells, aliases


def source_name(instance):
    """A register's name in the source, without the suffix that synthesis adds"""
    return instance.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--pin", action="append", help="REGISTER:PIN, by default u_dump.packet_win:D")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    targets = args.pin or ["u_dump.packet_win:D"]

    library = {}
    for path in args.lib:
        read_liberty(path, library)
    ports, cells, aliases = read_netlist(args.netlist, args.top, library)

    # Index the drivers and the registers
    drivers = {}
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
        elif direction == "inout":
            drivers[name] = ("inout", name)
    by_name = {}
    for index, (master, name, bits) in enumerate(cells):
        by_name[name] = index
        for pin, net, direction in bits:
            if direction == "output" and not net.startswith("1'b"):
                if net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net]} and {name}/{pin}")
                drivers[net] = ("cell", index, pin)
    for net in aliases:
        if net in drivers:
            fail(f"net {net} is both assigned and driven by {drivers[net]}")

    # Walk back from each pin to registers, ports and constants
    cone = {}
    inputs = {}
    state = {}

    def walk(net, trail):
        while net in aliases:
            net = aliases[net]
        if net.startswith("1'b"):
            inputs[net] = ("tie", net[-1])
            return net
        if net not in drivers:
            fail(f"net {net} has no driver ({' <- '.join(trail)})")
        driver = drivers[net]
        if driver[0] == "port":
            inputs[net] = ("port", driver[1])
            return net
        if driver[0] == "inout":
            fail(f"net {net} comes from the inout port {driver[1]}")
        _, index, pin = driver
        master, name, bits = cells[index]
        cell = library[master]
        if cell["state"]:
            inputs[net] = ("register", source_name(name), pin)
            return net
        input_bits = [(pin_name, bit_net) for pin_name, bit_net, direction in bits if direction == "input"]
        if not input_bits:
            function = cell["functions"].get(pin, "").strip()
            if function not in ("0", "1"):
                fail(f"cell {name} ({master}) has no inputs and its pin {pin} is not constant")
            inputs[net] = ("tie", function)
            return net
        if state.get(index) == "open":
            fail(f"a loop through {name} ({' <- '.join(trail)})")
        if state.get(index) != "done":
            state[index] = "open"
            for pin_name, bit_net in input_bits:
                walk(bit_net, trail + [f"{name}/{pin_name}"])
            state[index] = "done"
            cone[index] = True
        return net

    sys.setrecursionlimit(100000)
    results = []
    for target in targets:
        register, _, pin = target.partition(":")
        if not pin:
            fail(f"give a register pin as REGISTER:PIN, not {target}")
        found = [index for name, index in by_name.items() if source_name(name) == register and "$" in name]
        found = found or [index for name, index in by_name.items() if name == register]
        if len(found) != 1:
            fail(f"{len(found)} registers named {register}")
        master, name, bits = cells[found[0]]
        if not library[master]["state"]:
            fail(f"{name} is a {master}, which holds no state")
        nets = [net for pin_name, net, direction in bits if pin_name == pin and direction == "input"]
        if len(nets) != 1:
            fail(f"register {name} has no connected input pin {pin}")
        net = walk(nets[0], [f"{name}/{pin}"])
        results.append((register, pin, net))

    # Keep each cone cell's pins whose nets lie inside the cones
    used = set(inputs)
    for index in cone:
        for pin, net, direction in cells[index][2]:
            if direction == "input":
                used.add(net)
    used.update(net for _, _, net in results)

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    # Order the cells by their depth from the register pins, the pins' drivers first
    depth = {}
    front = [net for _, _, net in results]
    level = 0
    while front:
        following = []
        for net in front:
            driver = drivers.get(resolve(net))
            if not driver or driver[0] != "cell" or driver[1] not in cone or driver[1] in depth:
                continue
            depth[driver[1]] = level
            following.extend(bit_net for _, bit_net, direction in cells[driver[1]][2] if direction == "input")
        front = following
        level += 1

    with open(args.out, "w") as out:
        out.write(f"# Generated by eco/win_cone.py from {args.netlist}\n")
        out.write("set win_cells {\n")
        for index in sorted(cone, key=lambda index: (depth[index], cells[index][1])):
            master, name, bits = cells[index]
            pins = []
            for pin, net, direction in bits:
                net = resolve(net)
                if direction == "input" or net in used:
                    pins.append(f"{pin} {{{net}}}")
            out.write(f"    {{{{{name}}} {master} {{{' '.join(pins)}}}}}\n")
        out.write("}\n")
        out.write("set win_inputs {\n")
        for net, source in sorted(inputs.items()):
            out.write(f"    {{{{{net}}} {source[0]} {' '.join('{' + part + '}' for part in source[1:])}}}\n")
        out.write("}\n")
        out.write("set win_targets {\n")
        for register, pin, net in results:
            out.write(f"    {{{{{register}}} {pin} {{{net}}}}}\n")
        out.write("}\n")

    kinds = {}
    for source in inputs.values():
        kinds[source[0]] = kinds.get(source[0], 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"win_cone: {len(cone)} cells, {len(inputs)} inputs ({summary}), {len(results)} register pins")


if __name__ == "__main__":
    main()
