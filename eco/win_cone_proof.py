#!/usr/bin/env python3
"""Winning set cone of an ECO netlist, for its proof"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from win_cone import read_liberty, read_netlist, source_name  # noqa: E402

KIT_PREFIX = "sky130_fd_sc_hd__"


def fail(message):
    sys.exit(f"win proof: {message}")


def expected_inputs():
    """Register bits of the cone, as source name to module port bit"""
    inputs = {}
    for bit in range(16):
        inputs[f"u_dump.peaks[0][0][{bit + 10}]"] = f"peak0[{bit}]"
        inputs[f"u_dump.peaks[1][0][{bit + 10}]"] = f"peak1[{bit}]"
    for bit in range(8):
        inputs[f"u_stream_port.cfg_windows[{bit}]"] = f"windows[{bit}]"
    inputs["u_stream_port.search_abort"] = "search_abort"
    return inputs


def escaped(net):
    if net.startswith("1'b"):
        return net
    return "\\" + net + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--register", default="u_dump.packet_win")
    parser.add_argument("--pin", default="D")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = {}
    for path in args.lib:
        read_liberty(path, library)

    # Give the kit's physical cells, which no Liberty file holds, an entry without pins. An
    # instance of one that connects a pin then fails on the pin's direction.
    text = Path(args.netlist).read_text()
    for master in sorted(set(re.findall(rf"^\s*({KIT_PREFIX}\w+)\s", text, re.M)) - set(library)):
        library[master] = {"pins": {}, "functions": {}, "state": False, "buses": {}}
        print(f"win proof: {master} has no Liberty entry, so its instances must connect nothing")
    ports, cells, aliases = read_netlist(args.netlist, args.top, library)
    print(f"win proof: read {len(cells)} cells of {args.netlist}")

    # Index the drivers
    drivers = {}
    for net, direction in ports.items():
        if direction != "output":
            drivers[net] = ("port", net)
    for index, (master, name, bits) in enumerate(cells):
        for pin, net, direction in bits:
            if direction == "output" and not net.startswith("1'b"):
                if net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net]} and {name}/{pin}")
                drivers[net] = ("cell", index, pin)
    for net in aliases:
        if net in drivers:
            fail(f"net {net} is both assigned and driven by {drivers[net]}")

    def resolve(net):
        seen = set()
        while net in aliases:
            if net in seen:
                fail(f"the assignments to {net} form a loop")
            seen.add(net)
            net = aliases[net]
        return net

    # Find the register
    found = [index for index, (_, name, _) in enumerate(cells)
             if name.startswith(args.register + "$")]
    if len(found) != 1:
        fail(f"{len(found)} registers named {args.register}$...")
    master, name, bits = cells[found[0]]
    if not library[master]["state"]:
        fail(f"{name} is a {master}, which holds no state")
    nets = [net for pin, net, direction in bits if pin == args.pin and direction == "input"]
    if len(nets) != 1:
        fail(f"{name} has no connected input pin {args.pin}")
    target = resolve(nets[0])
    print(f"win proof: walking back from {name}/{args.pin} ({master}), net {target}")

    # Walk back to register outputs and constants, depth first without recursion
    expected = expected_inputs()
    inputs = {}
    constants = {}
    cone = []
    state = {}
    stack = [(target, None)]
    while stack:
        net, index = stack.pop()
        if index is not None:
            state[index] = "done"
            cone.append(index)
            continue
        net = resolve(net)
        if net.startswith("1'b"):
            constants[net] = net
            continue
        if net in inputs or net in constants:
            continue
        driver = drivers.get(net)
        if driver is None:
            fail(f"net {net} has no driver")
        if driver[0] == "port":
            fail(f"net {net} comes from the port {driver[1]}, not from a register")
        _, index, pin = driver
        master, name, bits = cells[index]
        cell = library[master]
        if cell["state"]:
            register = source_name(name)
            if register not in expected:
                fail(f"net {net} comes from the register {name}, which the rule does not read")
            if pin != "Q":
                fail(f"net {net} comes from pin {pin} of {name}, not from Q")
            inputs[net] = register
            continue
        if not master.startswith(KIT_PREFIX):
            fail(f"cell {name} is a {master}, which the kit does not hold")
        function = cell["functions"].get(pin)
        if function is None:
            fail(f"cell {name} ({master}) has no function on pin {pin}")
        input_bits = [bit_net for _, bit_net, direction in bits if direction == "input"]
        if not input_bits:
            if function.strip() not in ("0", "1"):
                fail(f"cell {name} ({master}) has no inputs and its pin {pin} is not constant")
            constants[net] = "1'b" + function.strip()
            continue
        if state.get(index) == "open":
            fail(f"a loop through {name} ({master})")
        if state.get(index) == "done":
            continue
        state[index] = "open"
        stack.append((net, index))
        for bit_net in reversed(input_bits):
            stack.append((bit_net, None))

    # Check the cone inputs against the register bits of the rule
    by_register = {}
    for net, register in inputs.items():
        if register in by_register:
            fail(f"the registers on nets {by_register[register]} and {net} are both {register}")
        by_register[register] = net
    missing = sorted(set(expected) - set(by_register))
    print(f"win proof: {len(cone)} cells, {len(inputs)} of {len(expected)} register bits, "
          f"{len(constants)} constants")
    if missing:
        print(f"win proof: the cone does not read {', '.join(missing)}")

    # Write the module
    used = set(inputs) | set(constants) | {target}
    for index in cone:
        used.update(resolve(net) for _, net, direction in cells[index][2] if direction == "input")
    wires = sorted(net for net in used if not net.startswith("1'b"))

    def connect(net):
        net = resolve(net)
        return constants.get(net) or escaped(net)

    lines = [
        f"// Cone of {args.register}/{args.pin} in {args.netlist}",
        "module win_cone_netlist (",
        "  input  wire [15:0] peak0,",
        "  input  wire [15:0] peak1,",
        "  input  wire [7:0]  windows,",
        "  input  wire        search_abort,",
        "  output wire        d",
        ");",
    ]
    lines += [f"  wire {escaped(net)};" for net in wires if net not in constants]
    lines.append("")
    for net, register in sorted(inputs.items(), key=lambda item: expected[item[1]]):
        lines.append(f"  assign {escaped(net)} = {expected[register]};")
    lines.append(f"  assign d = {connect(target)};")
    lines.append("")
    for index in sorted(cone, key=lambda index: cells[index][1]):
        master, name, bits = cells[index]
        pins = []
        for pin, net, direction in bits:
            if direction == "input" or resolve(net) in used:
                pins.append(f".{pin}({connect(net)})")
            else:
                pins.append(f".{pin}()")
        lines.append(f"  {master} {escaped(name)} ({', '.join(pins)});")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"win proof: wrote {args.out}")


if __name__ == "__main__":
    main()
