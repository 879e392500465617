#!/usr/bin/env python3
# Gated macro ports as selects
#
# A macro port whose clock is stopped by a gate acts on an edge only when the gate is open and
# the port is selected. The copy written here clocks every such port from the gate's own clock
# and folds the gate's enable into the port's select, csb' = csb | ~(GATE | SCE), so that an
# equivalence check can compare the port with one that was never gated.

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)


def ref(net):
    return net + " " if net.startswith("\\") else net


def connections(body):
    return {pin: net.strip() for pin, net in CONNECTION.findall(body.strip())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--macro", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    parser.add_argument("--gate", default="sky130_fd_sc_hd__sdlclkp_")
    parser.add_argument("--ports", type=int, default=2)
    parser.add_argument("--allow-none", action="store_true", help="copy a netlist without macros as it is")
    parser.add_argument("--unpack", action="append", default=[], metavar="NAME:WIDTH",
                        help="name the bits of a packed array by word and bit, as the unpacked array of the reference")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = [(match, match.group(1), match.group(2), connections(match.group(3)))
                 for match in INSTANCE.finditer(text)]

    # Find each gate by the net that it drives
    gates = {}
    for match, cell, name, pins in instances:
        if cell.startswith(args.gate):
            gates[pins["GCLK"]] = (match, name, pins)

    edits = []
    wires = []
    cells = []
    folded = 0
    for match, cell, name, pins in instances:
        if cell != args.macro:
            continue
        body = match.group(0)
        for port in range(args.ports):
            clock = pins.get(f"clk{port}")
            select = pins.get(f"csb{port}")
            if clock is None or select is None:
                sys.exit(f"gated_ports: {name} has no clk{port} or csb{port}")
            if clock not in gates:
                sys.exit(f"gated_ports: clk{port} of {name} is not driven by a clock gate")
            gate_match, gate_name, gate_pins = gates[clock]
            stem = re.sub(r"\W", "_", name.lstrip("\\")) + f"_port{port}"
            shut = f"{stem}_shut"
            idle = f"{stem}_idle"
            wires += [shut, idle]
            cells.append(f"  sky130_fd_sc_hd__nor2_1 {stem}_shut_gate (.A({ref(gate_pins['GATE'])}), .B({ref(gate_pins['SCE'])}), .Y({shut}));")
            cells.append(f"  sky130_fd_sc_hd__or2_1 {stem}_idle_gate (.A({ref(select)}), .B({shut}), .X({idle}));")
            body = re.sub(rf"\.clk{port}\(\s*{re.escape(clock)}\s*\)", f".clk{port}({ref(gate_pins['CLK'])})", body)
            body = re.sub(rf"\.csb{port}\(\s*{re.escape(select)}\s*\)", f".csb{port}({idle})", body)
            edits.append((gate_match.start(), gate_match.end(), ""))
            print(f"gated_ports: {name.lstrip(chr(92))} port {port}: clock {gate_pins['CLK']}, select folded with {gate_pins['GATE']}")
            folded += 1
        edits.append((match.start(), match.end(), body))

    if folded == 0 and not args.allow_none:
        sys.exit("gated_ports: no gated macro port found")

    # Apply the edits from the end, then add the cells before endmodule and their nets ahead of
    # the first instance, since a net used before its declaration is declared twice
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    position = text.rfind("endmodule")
    text = text[:position] + "\n".join(cells) + "\n" + text[position:]
    header = INSTANCE.search(text)
    if header.group(1) != "module":
        sys.exit("gated_ports: the netlist does not start with its module")
    position = header.end() + 1
    text = text[:position] + "".join(f"  wire {wire};\n" for wire in wires) + text[position:]
    # Name each bit of a packed array as its word and bit, so that the proof can pair its registers
    # with the reference's words by name; names guide the pairing and prove nothing
    for item in args.unpack:
        name, width = item.rsplit(":", 1)
        pattern = re.compile(re.escape(name) + r"\[(\d+)\](?!\[)")
        text, count = pattern.subn(lambda m: f"{name}[{int(m.group(1)) // int(width)}][{int(m.group(1)) % int(width)}]", text)
        print(f"gated_ports: {count} names of {name} given a word and a bit")
    open(args.out, "w").write(text)
    print(f"gated_ports: {folded} ports folded, written to {args.out}")


if __name__ == "__main__":
    main()
