#!/usr/bin/env python3
# Scan chain tracing

import argparse
import re
import sys
import time
from collections import defaultdict

LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{'
    r'|(?P<complex>\w+)\s*\([^)]*\)\s*;'
    r'|(?P<name>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*)\s*;'
    r'|(?P<close>\})',
    re.S)

VERILOG_TOKEN = re.compile(
    r'(?P<space>\s+)'
    r'|(?P<comment>//[^\n]*|/\*.*?\*/)'
    r'|(?P<escaped>\\\S+)'
    r'|(?P<number>\d+\'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)'
    r'|(?P<word>[A-Za-z_][A-Za-z0-9_$]*)'
    r'|(?P<select>\[\s*\d+\s*(?::\s*\d+\s*)?\])'
    r'|(?P<punct>[(){},;.=:#])',
    re.S)


class CellType:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.scan_in = None
        self.scan_enable = None
        self.scan_outputs = {}
        self.gate_test = None

    # Tell whether the cell is a buffer or an inverter, by its Liberty function
    def repeater(self):
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        (pin, function), = self.outputs.items()
        source = self.inputs[0]
        text = function.replace(' ', '')
        inverted = False
        while True:
            if text.startswith('(') and text.endswith(')'):
                text = text[1:-1]
            elif text.startswith('!'):
                text = text[1:]
                inverted = not inverted
            elif text.endswith("'"):
                text = text[:-1]
                inverted = not inverted
            else:
                break
        if text == source:
            return pin, inverted
        return None


def strip(value):
    value = value.strip()
    if value.startswith('"') and value.endswith('"'):
        value = value[1:-1]
    return value


def read_liberty(path):
    cells = {}
    stack = []
    with open(path) as handle:
        text = handle.read()
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group('group'):
            kind = match.group('group')
            argument = strip(match.group('group_args'))
            stack.append((kind, argument))
            if kind == 'cell' and len(stack) == 2:
                cells[argument] = CellType(argument)
        elif match.group('close'):
            if stack:
                stack.pop()
        elif match.group('name') and len(stack) >= 3 and stack[1][0] == 'cell':
            cell = cells[stack[1][1]]
            attribute = match.group('name')
            value = strip(match.group('value'))
            kind, pin = stack[-1]
            if kind != 'pin':
                continue
            in_test = len(stack) == 4 and stack[2][0] == 'test_cell'
            if len(stack) == 3:
                if attribute == 'direction' and value == 'input':
                    cell.inputs.append(pin)
                elif attribute == 'direction' and value == 'output':
                    cell.outputs.setdefault(pin, '')
                elif attribute == 'function':
                    cell.outputs[pin] = value
                elif attribute == 'clock_gate_test_pin' and value == 'true':
                    cell.gate_test = pin
            elif in_test and attribute == 'signal_type':
                if value == 'test_scan_in':
                    cell.scan_in = pin
                elif value == 'test_scan_enable':
                    cell.scan_enable = pin
                elif value == 'test_scan_out':
                    cell.scan_outputs[pin] = False
                elif value == 'test_scan_out_inverted':
                    cell.scan_outputs[pin] = True
    return cells


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.instances = []
        self.alias = {}
        self.text = ''


# Split the netlist into tokens, and stop on any text that none matches
def tokens(text):
    expected = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != expected:
            raise SystemExit(f'scan: unreadable text at offset {expected}: {text[expected:expected + 40]!r}')
        expected = match.end()
        kind = match.lastgroup
        if kind in ('space', 'comment'):
            continue
        yield kind, match.group(kind), match.start(), match.end()
    if expected != len(text):
        raise SystemExit(f'scan: unreadable text at offset {expected}: {text[expected:expected + 40]!r}')


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r'\bendmodule\s*$', text):
        raise SystemExit(f'scan: {path} does not end with endmodule, it may be cut short')
    netlist = Netlist()
    netlist.text = text
    stream = list(tokens(text))
    position = 0

    def peek(offset=0):
        if position + offset >= len(stream):
            raise SystemExit(f'scan: {path} ends inside a statement')
        return stream[position + offset]

    def expect(text):
        if peek()[1] != text:
            raise SystemExit(f'scan: expected {text!r} at offset {peek()[2]}, found {peek()[1]!r}')

    # Read one net, with a bit select that follows an escaped name
    def net_at(index):
        kind, value, start, end = stream[index]
        if kind == 'escaped':
            name = value[1:]
        elif kind in ('word', 'number'):
            name = value
        else:
            raise SystemExit(f'scan: unexpected {value!r} at offset {start}')
        if index + 1 < len(stream) and stream[index + 1][0] == 'select':
            name += stream[index + 1][1].replace(' ', '')
            return name, index + 2, start, stream[index + 1][3]
        return name, index + 1, start, end

    while position < len(stream):
        kind, value, start, end = peek()
        if value == 'module':
            if netlist.module is not None:
                raise SystemExit(f'scan: {path} holds more than one module, a flat netlist is expected')
            netlist.module = peek(1)[1]
            while peek()[1] != ';':
                position += 1
            position += 1
        elif value in ('input', 'output', 'inout', 'wire', 'supply0', 'supply1'):
            while peek()[1] != ';':
                position += 1
            position += 1
        elif value == 'assign':
            left, position, _, _ = net_at(position + 1)
            expect('=')
            right, position, _, _ = net_at(position + 1)
            netlist.alias[left] = right
            expect(';')
            position += 1
        elif value == 'endmodule':
            position += 1
        elif kind in ('word', 'escaped'):
            cell = value
            name_kind, name_value = peek(1)[:2]
            name = name_value[1:] if name_kind == 'escaped' else name_value
            instance = Instance(cell, name)
            position += 2
            expect('(')
            position += 1
            while peek()[1] != ')':
                if peek()[1] == ',':
                    position += 1
                    continue
                if peek()[1] != '.':
                    raise SystemExit(f'scan: instance {name} has a connection by order')
                pin = peek(1)[1]
                position += 2
                expect('(')
                position += 1
                if peek()[1] == ')':
                    position += 1
                    continue
                if peek()[1] == '{':
                    bits = []
                    position += 1
                    while peek()[1] != '}':
                        if peek()[1] == ',':
                            position += 1
                            continue
                        net, position, _, _ = net_at(position)
                        bits.append(net)
                    position += 1
                    instance.pins[pin] = bits
                else:
                    net, position, net_start, net_end = net_at(position)
                    instance.pins[pin] = net
                    instance.spans[pin] = (net_start, net_end)
                expect(')')
                position += 1
            position += 1
            expect(';')
            position += 1
            netlist.instances.append(instance)
        else:
            raise SystemExit(f'scan: unexpected {value!r} at offset {start}')
    return netlist


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverted = False
        self.repeaters = 0


class Tracer:
    def __init__(self, netlist, cells, scan_in, scan_out, scan_enable):
        self.netlist = netlist
        self.cells = cells
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scan_enable = scan_enable
        self.errors = []
        self.loads = defaultdict(list)
        self.flops = []
        self.gates = []
        self.unknown_cells = set()

        # Resolve assigns to the driving net
        def root(net):
            seen = set()
            while net in netlist.alias and net not in seen:
                seen.add(net)
                net = netlist.alias[net]
            return net
        self.root = root

        for instance in netlist.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                self.unknown_cells.add(instance.cell)
                continue
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                if isinstance(net, str):
                    self.loads[root(net)].append((instance, pin))
            if cell.scan_in:
                self.flops.append(instance)
            if cell.gate_test:
                self.gates.append(instance)

    def error(self, text):
        self.errors.append(text)
        print(f'scan: ERROR {text}', flush=True)

    # Follow a net through repeaters to the scan inputs and chain outputs it reaches
    def reach(self, net):
        found = []
        ends = []
        queue = [(self.root(net), False, 0)]
        seen = set()
        while queue:
            current, inverted, repeaters = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs:
                ends.append((self.outputs[current], inverted, repeaters))
            for instance, pin in self.loads.get(current, []):
                cell = self.cells[instance.cell]
                if pin == cell.scan_in:
                    found.append((instance, inverted, repeaters))
                    continue
                repeater = cell.repeater()
                if repeater:
                    output, flips = repeater
                    target = instance.pins.get(output)
                    if isinstance(target, str):
                        queue.append((self.root(target), inverted ^ flips, repeaters + 1))
        return found, ends

    def trace(self, count):
        chains = []
        visited = {}
        self.outputs = {self.root(f'{self.scan_out}[{index}]'): index for index in range(count)}
        for index in range(count):
            chain = Chain(index)
            chains.append(chain)
            net = f'{self.scan_in}[{index}]'
            inverted = False
            while True:
                found, ends = self.reach(net)
                if len(found) > 1:
                    names = ', '.join(instance.name for instance, _, _ in found)
                    self.error(f'chain {index}: net {net} forks to {len(found)} scan inputs ({names})')
                    break
                if found and ends:
                    self.error(f'chain {index}: net {net} reaches both a scan input and {self.scan_out}[{ends[0][0]}]')
                    break
                if ends:
                    if len(ends) > 1 or ends[0][0] != index:
                        outputs = ', '.join(f'{self.scan_out}[{end[0]}]' for end in ends)
                        self.error(f'chain {index}: ends at {outputs}')
                    chain.inverted = inverted ^ ends[0][1]
                    chain.repeaters += ends[0][2]
                    break
                if not found:
                    self.error(f'chain {index}: net {net} after {len(chain.flops)} flops reaches no scan input and no {self.scan_out}')
                    break
                instance, flips, repeaters = found[0]
                if instance.name in visited:
                    self.error(f'chain {index}: {instance.name} is reached again (first on chain {visited[instance.name]})')
                    break
                visited[instance.name] = index
                chain.flops.append(instance)
                chain.repeaters += repeaters
                cell = self.cells[instance.cell]
                outputs = [(pin, flip) for pin, flip in cell.scan_outputs.items()
                           if isinstance(instance.pins.get(pin), str)]
                if len(outputs) != 1:
                    self.error(f'chain {index}: {instance.name} has {len(outputs)} connected scan outputs')
                    break
                pin, output_flip = outputs[0]
                inverted ^= flips ^ output_flip
                net = instance.pins[pin]
            print(f'scan: chain {index}: {len(chain.flops)} flops, {chain.repeaters} repeaters, '
                  f'{"inverted" if chain.inverted else "in phase"}', flush=True)
        missing = [instance.name for instance in self.flops if instance.name not in visited]
        if missing:
            self.error(f'{len(missing)} scan flops are on no chain, first {missing[0]}')
        return chains

    # Check that every scan enable pin is driven in phase from the scan enable port
    def check_enables(self):
        tree = {}
        queue = [(self.root(self.scan_enable), False)]
        while queue:
            net, inverted = queue.pop()
            if net in tree:
                continue
            tree[net] = inverted
            for instance, pin in self.loads.get(net, []):
                repeater = self.cells[instance.cell].repeater()
                if repeater:
                    output, flips = repeater
                    target = instance.pins.get(output)
                    if isinstance(target, str):
                        queue.append((self.root(target), inverted ^ flips))
        bad = []
        for instance in self.flops + self.gates:
            cell = self.cells[instance.cell]
            pin = cell.scan_enable or cell.gate_test
            net = instance.pins.get(pin)
            if not isinstance(net, str) or tree.get(self.root(net)) is not False:
                bad.append(f'{instance.name}/{pin}')
        if bad:
            self.error(f'{len(bad)} scan enable pins are not driven in phase from {self.scan_enable}, first {bad[0]}')
        print(f'scan: {len(self.flops)} scan flops and {len(self.gates)} clock gates, '
              f'scan enable tree of {len(tree)} nets', flush=True)


def load(arguments):
    started = time.time()
    print(f'scan: reading {arguments.liberty}', flush=True)
    cells = read_liberty(arguments.liberty)
    scan_cells = sum(1 for cell in cells.values() if cell.scan_in)
    print(f'scan: {len(cells)} cells, {scan_cells} with a scan input', flush=True)
    print(f'scan: reading {arguments.netlist}', flush=True)
    netlist = read_netlist(arguments.netlist)
    print(f'scan: module {netlist.module}, {len(netlist.instances)} instances, '
          f'{len(netlist.alias)} assigns, read in {time.time() - started:.1f} s', flush=True)
    tracer = Tracer(netlist, cells, arguments.scan_in, arguments.scan_out, arguments.scan_enable)
    if tracer.unknown_cells:
        print(f'scan: cells without Liberty, taken as plain loads: {", ".join(sorted(tracer.unknown_cells))}',
              flush=True)
    return netlist, tracer


def trace_command(arguments):
    netlist, tracer = load(arguments)
    chains = tracer.trace(arguments.chains)
    tracer.check_enables()

    # Write the lengths for the testbench and a report
    with open(arguments.hex, 'w') as handle:
        for chain in chains:
            handle.write(f'{(int(chain.inverted) << 31) | len(chain.flops):08x}\n')
    with open(arguments.report, 'w') as handle:
        handle.write(f'netlist {arguments.netlist}\n')
        handle.write(f'{"chain":>5}  {"flops":>5}  {"repeaters":>9}  {"phase":<8}  first flop  ...  last flop\n')
        for chain in chains:
            first = chain.flops[0].name if chain.flops else '-'
            last = chain.flops[-1].name if chain.flops else '-'
            phase = 'inverted' if chain.inverted else 'in phase'
            handle.write(f'{chain.index:>5}  {len(chain.flops):>5}  {chain.repeaters:>9}  {phase:<8}  {first}  ...  {last}\n')
        total = sum(len(chain.flops) for chain in chains)
        handle.write(f'total {total} flops on {len(chains)} chains, {len(tracer.flops)} scan flops in the netlist\n')
        for text in tracer.errors:
            handle.write(f'ERROR {text}\n')
    lengths = [len(chain.flops) for chain in chains]
    print(f'scan: lengths {" ".join(str(length) for length in lengths)}', flush=True)
    if tracer.errors or min(lengths) == 0:
        print(f'scan: TRACE FAIL, {len(tracer.errors)} errors', flush=True)
        return 1
    print(f'scan: TRACE PASS, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain', flush=True)
    return 0


def break_command(arguments):
    netlist, tracer = load(arguments)
    chains = tracer.trace(arguments.chains)
    if tracer.errors:
        print('scan: the netlist to break has errors of its own', flush=True)
        return 1
    chain = chains[arguments.chain]
    position = len(chain.flops) // 2
    skipped = chain.flops[position]
    follower = chain.flops[position + 1]
    cells = tracer.cells

    # Give the follower the skipped flop's scan input, which takes the skipped flop out of the chain
    source_start, source_end = skipped.spans[cells[skipped.cell].scan_in]
    target_start, target_end = follower.spans[cells[follower.cell].scan_in]
    text = netlist.text
    source = text[source_start:source_end]
    if source.startswith('\\'):
        source += ' '
    broken = text[:target_start] + source + text[target_end:]
    with open(arguments.output, 'w') as handle:
        handle.write(broken)
    print(f'scan: chain {chain.index}: {follower.name}/{cells[follower.cell].scan_in} moved from '
          f'{text[target_start:target_end].strip()} to {source.strip()}, skipping flop {position} '
          f'({skipped.name})', flush=True)
    print(f'scan: wrote {arguments.output}', flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description='Trace the scan chains of a netlist, or break one in a copy.')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--chains', type=int, default=16)
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--scan-enable', default='scan_en')
    commands = parser.add_subparsers(dest='command', required=True)

    trace = commands.add_parser('trace')
    trace.add_argument('netlist')
    trace.add_argument('--hex', required=True)
    trace.add_argument('--report', required=True)

    breaker = commands.add_parser('break')
    breaker.add_argument('netlist')
    breaker.add_argument('output')
    breaker.add_argument('--chain', type=int, default=5)

    arguments = parser.parse_args()
    if arguments.command == 'trace':
        return trace_command(arguments)
    return break_command(arguments)


if __name__ == '__main__':
    sys.exit(main())
