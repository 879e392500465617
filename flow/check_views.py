#!/usr/bin/env python3
"""Hand-off view check"""
import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path


class ParseError(Exception):
    pass


class Check:
    def __init__(self, name):
        self.name = name
        self.faults = []

    def say(self, text):
        print(f"views: {self.name}: {text}", flush=True)

    def fail(self, text):
        self.faults.append(text)
        self.say(f"FAIL {text}")

    def fail_some(self, what, items, limit=5):
        items = sorted(items)
        if items:
            more = f" and {len(items) - limit} more" if len(items) > limit else ""
            self.fail(f"{what}: {', '.join(items[:limit])}{more}")


def read_text(path):
    if not path.is_file():
        raise ParseError(f"{path} is missing")
    return path.read_text()


# DEF: units, die area and pins

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def place_rect(rect, at, orient):
    if orient not in ORIENTATIONS:
        raise ParseError(f"orientation {orient} is not known")
    turn = ORIENTATIONS[orient]
    x1, y1 = turn(rect[0], rect[1])
    x2, y2 = turn(rect[2], rect[3])
    return (min(x1, x2) + at[0], min(y1, y2) + at[1], max(x1, x2) + at[0], max(y1, y2) + at[1])


def parse_def_pin(tokens):
    pin = {"name": tokens[1], "direction": None, "use": None, "shapes": []}
    ports = []
    port = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token != "+":
            raise ParseError(f"pin {pin['name']}: unexpected '{token}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            if keyword != "NET":
                pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            port = {"shapes": [], "at": None}
            ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "at": None}
                ports.append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            numbers = tokens[index:index + 8]
            if [numbers[0], numbers[3], numbers[4], numbers[7]] != ["(", ")", "(", ")"]:
                raise ParseError(f"pin {pin['name']}: unreadable shape on {layer}")
            x1, y1, x2, y2 = (int(numbers[i]) for i in (1, 2, 5, 6))
            port["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise ParseError(f"pin {pin['name']}: placement without a shape")
            numbers = tokens[index:index + 5]
            if numbers[0] != "(" or numbers[3] != ")":
                raise ParseError(f"pin {pin['name']}: unreadable placement")
            port["at"] = (int(numbers[1]), int(numbers[2]), numbers[4])
            index += 5
        else:
            raise ParseError(f"pin {pin['name']}: '+ {keyword}' is not read by this check")
    for port in ports:
        if port["at"] is None:
            raise ParseError(f"pin {pin['name']}: a port is not placed")
        x, y, orient = port["at"]
        for layer, rect in port["shapes"]:
            pin["shapes"].append((layer, place_rect(rect, (x, y), orient)))
    return pin


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M | re.S)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ParseError(f"{path}: UNITS, DIEAREA or PINS is missing")
    points = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    if len(points) != 4:
        raise ParseError(f"{path}: DIEAREA is not a rectangle")
    pins = {}
    for statement in section.group(2).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ParseError(f"{path}: unreadable pin statement '{' '.join(tokens[:6])}'")
        pin = parse_def_pin(tokens)
        pins[pin["name"]] = pin
    if len(pins) != int(section.group(1)):
        raise ParseError(f"{path}: PINS says {section.group(1)}, {len(pins)} read")
    return {"dbu": int(units.group(1)), "die": tuple(points), "pins": pins}


# LEF: one macro, its size and pins

def read_lef(path, top, dbu):
    macro = None
    pin = None
    state = "top"
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        where = f"{path.name} line {number}"
        if state == "top":
            if head == "MACRO":
                if macro is not None:
                    raise ParseError(f"{where}: a second macro {words[1]}")
                macro = {"name": words[1], "size": None, "origin": (0, 0), "pins": {}}
                state = "macro"
            elif head == "UNITS":
                state = "units"
            elif head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") or words == ["END", "LIBRARY"]:
                pass
            else:
                raise ParseError(f"{where}: '{line.strip()}' is not read by this check")
        elif state == "units":
            if words[:2] == ["END", "UNITS"]:
                state = "top"
        elif state == "macro":
            if head == "SIZE":
                macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif head == "ORIGIN":
                macro["origin"] = (round(float(words[1]) * dbu), round(float(words[2]) * dbu))
            elif head in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY"):
                pass
            elif head == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                macro["pins"][pin["name"]] = pin
                state = "pin"
            elif head == "OBS":
                state = "obs"
            elif head == "END" and words[1:2] == [macro["name"]]:
                state = "top"
            else:
                raise ParseError(f"{where}: '{line.strip()}' is not read by this check")
        elif state == "pin":
            if head in ("DIRECTION", "USE"):
                pin[head.lower()] = words[1]
            elif head == "PORT":
                layer = None
                state = "port"
            elif head == "SHAPE" or head.startswith("ANTENNA"):
                pass
            elif head == "END" and words[1:2] == [pin["name"]]:
                state = "macro"
            else:
                raise ParseError(f"{where}: '{line.strip()}' is not read by this check")
        elif state == "port":
            if head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                x1, y1, x2, y2 = (round(float(value) * dbu) for value in values[:4])
                pin["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif head == "END":
                state = "pin"
            else:
                raise ParseError(f"{where}: '{line.strip()}' is not read by this check")
        elif state == "obs":
            if head == "END":
                state = "macro"
            elif head not in ("LAYER", "RECT"):
                raise ParseError(f"{where}: '{line.strip()}' is not read by this check")
    if macro is None or state != "top" or macro["size"] is None:
        raise ParseError(f"{path}: no complete macro with a SIZE")
    if macro["name"] != top:
        raise ParseError(f"{path}: the macro is {macro['name']}, not {top}")
    return macro


def check_lef(views, top, def_path):
    check = Check("lef")
    lef_path = views / f"{top}.lef"
    check.say(f"reading {def_path} and {lef_path}")
    design = read_def(def_path)
    dbu = design["dbu"]
    macro = read_lef(lef_path, top, dbu)

    # Compare the outline
    x1, y1, x2, y2 = design["die"]
    if (x1, y1) != (0, 0) or macro["origin"] != (0, 0):
        raise ParseError("the die or the macro does not start at (0, 0), which this check does not compare")
    width, height = macro["size"]
    check.say(f"size {width / dbu:.3f} x {height / dbu:.3f} um in the LEF, DIEAREA {(x2 - x1) / dbu:.3f} x {(y2 - y1) / dbu:.3f} um")
    if (width, height) != (x2 - x1, y2 - y1):
        check.fail("the LEF's SIZE differs from the DEF's DIEAREA")

    # Compare the pins
    lef_pins = macro["pins"]
    def_pins = design["pins"]
    both = sorted(set(lef_pins) & set(def_pins))
    check.say(f"pins: {len(lef_pins)} in the LEF, {len(def_pins)} in the DEF, {len(both)} in both")
    check.fail_some("pins in the LEF but not in the DEF", set(lef_pins) - set(def_pins))
    check.fail_some("pins in the DEF but not in the LEF", set(def_pins) - set(lef_pins))
    directions = [name for name in both if lef_pins[name]["direction"] != def_pins[name]["direction"]]
    uses = [name for name in both if lef_pins[name]["use"] != def_pins[name]["use"]]
    shapes = [name for name in both if Counter(lef_pins[name]["shapes"]) != Counter(def_pins[name]["shapes"])]
    shape_count = sum(len(lef_pins[name]["shapes"]) for name in both)
    layers = Counter(layer for name in both for layer, _ in lef_pins[name]["shapes"])
    check.say(f"directions: {len(both) - len(directions)} of {len(both)} equal; uses: {len(both) - len(uses)} of {len(both)} equal")
    check.say(f"shapes: {len(both) - len(shapes)} of {len(both)} pins with equal layers and boxes, "
              f"{shape_count} LEF shapes ({', '.join(f'{count} on {layer}' for layer, count in sorted(layers.items()))})")
    check.fail_some("pins whose direction differs", directions)
    check.fail_some("pins whose use differs", uses)
    check.fail_some("pins whose layers or shapes differ", shapes)
    return check


# Verilog: one flat module of cell instances

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}.,;:=\#])
""", re.S | re.X)


def verilog_tokens(text, path):
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ParseError(f"{path} line {line}: unreadable text '{text[position:position + 20]}'")
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.pins = Counter()
        self.alias = {}
        self.instances = 0
        self.tokens = verilog_tokens(read_text(path), path)
        self.index = 0
        self.parse()

    def take(self, value=None):
        if self.index >= len(self.tokens):
            raise ParseError(f"{self.path}: the file ends inside a statement")
        kind, token = self.tokens[self.index]
        if value is not None and token != value:
            raise ParseError(f"{self.path}: '{value}' expected, '{token}' found (token {self.index})")
        self.index += 1
        return token

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def bits(self, name, span):
        if span is None:
            return [name]
        msb, lsb = span
        step = 1 if lsb >= msb else -1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if token == ")":
            return []
        kind, name = self.tokens[self.index]
        self.index += 1
        if kind == "constant":
            return []
        if kind != "name":
            raise ParseError(f"{self.path}: '{name}' is not a net (token {self.index})")
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return self.bits(name, (msb, lsb))
            self.take("]")
            return [f"{name}[{msb}]"]
        return self.bits(name, self.ranges.get(name))

    def root(self, bit):
        while self.alias.get(bit, bit) != bit:
            bit = self.alias[bit]
        return bit

    def parse(self):
        self.take("module")
        self.top = self.take()
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                span = self.range()
                names = [self.take()]
                while self.peek() == ",":
                    self.take(",")
                    names.append(self.take())
                self.take(";")
                for name in names:
                    self.ranges[name] = span
                    if token != "wire":
                        self.ports[name] = (token, span)
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise ParseError(f"{self.path}: an assign of unequal widths (token {self.index})")
                for a, b in zip(left, right):
                    a, b = self.root(a), self.root(b)
                    if a != b:
                        self.alias[a] = b
            else:
                self.take()
                self.take("(")
                while self.peek() == ".":
                    self.take(".")
                    self.take()
                    self.take("(")
                    for bit in self.expression():
                        self.pins[bit] += 1
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.instances += 1
        if self.index != len(self.tokens):
            raise ParseError(f"{self.path}: text after endmodule")

    def port_bits(self):
        return {bit for name, (_, span) in self.ports.items() for bit in self.bits(name, span)}

    def net_bits(self):
        return {bit for name, span in self.ranges.items() for bit in self.bits(name, span)}


# Liberty: groups and attributes

LIBERTY_TOKEN = re.compile(r'(?P<space>\s+|/\*.*?\*/|\\\r?\n)|(?P<string>"(?:[^"\\]|\\.)*")|(?P<mark>[{}();:,])|(?P<word>[^\s{}();:,"\\]+)', re.S)


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastgroup == "space":
            continue
        value = match.group()
        tokens.append(value[1:-1] if match.lastgroup == "string" else value)
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ParseError(f"{path} line {line}: unreadable text '{text[position:position + 20]}'")
    return tokens


def liberty_group(tokens, index, path):
    children = []
    attributes = {}
    while index < len(tokens) and tokens[index] != "}":
        name = tokens[index]
        if tokens[index + 1] == ":":
            attributes[name] = tokens[index + 2]
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif tokens[index + 1] == "(":
            end = tokens.index(")", index + 2)
            arguments = [token for token in tokens[index + 2:end] if token != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                body, index = liberty_group(tokens, index + 1, path)
                if index >= len(tokens) or tokens[index] != "}":
                    raise ParseError(f"{path}: group {name} is not closed")
                index += 1
                children.append((name, arguments, body))
            elif index < len(tokens) and tokens[index] == ";":
                index += 1
        else:
            raise ParseError(f"{path}: unreadable statement at '{' '.join(tokens[index:index + 4])}'")
    return {"attributes": attributes, "children": children}, index


def read_liberty(path, top):
    tokens = liberty_tokens(read_text(path), path)
    if tokens[:2] != ["library", "("]:
        raise ParseError(f"{path}: no library group")
    body, index = liberty_group(tokens, 0, path)
    if index != len(tokens):
        raise ParseError(f"{path}: text after the library group")
    [(_, _, library)] = [child for child in body["children"] if child[0] == "library"]
    types = {arguments[0]: group["attributes"] for kind, arguments, group in library["children"] if kind == "type"}
    cells = [(arguments[0], group) for kind, arguments, group in library["children"] if kind == "cell"]
    if [name for name, _ in cells] != [top]:
        raise ParseError(f"{path}: cells {[name for name, _ in cells]}, not {top} alone")
    pins = {}
    buses = {}
    pg_pins = []
    for kind, arguments, group in cells[0][1]["children"]:
        if kind == "pin":
            for name in arguments:
                pins[name] = group["attributes"].get("direction")
        elif kind == "pg_pin":
            pg_pins += arguments
        elif kind == "bus":
            bus_type = group["attributes"].get("bus_type")
            if bus_type not in types:
                raise ParseError(f"{path}: bus {arguments[0]} has no type {bus_type}")
            members = {}
            for member_kind, member_arguments, member in group["children"]:
                if member_kind == "pin":
                    for name in member_arguments:
                        members[name] = member["attributes"].get("direction")
            buses[arguments[0]] = {
                "direction": group["attributes"].get("direction"),
                "width": int(types[bus_type]["bit_width"]),
                "from": int(types[bus_type]["bit_from"]),
                "to": int(types[bus_type]["bit_to"]),
                "members": members,
            }
    return pins, buses, pg_pins


def check_liberty(views, top, corners, netlist):
    check = Check("liberty")
    ports = netlist.ports
    scalars = {name for name, (_, span) in ports.items() if span is None}
    vectors = {name: span for name, (_, span) in ports.items() if span is not None}
    check.say(f"netlist {netlist.path.name}: {len(ports)} ports, {len(vectors)} of them buses, {len(netlist.port_bits())} bits")
    for corner in corners:
        path = views / f"{top}_{corner}.lib"
        check.say(f"reading {path}")
        pins, buses, pg_pins = read_liberty(path, top)
        check.say(f"{corner}: {len(pins)} pins, {len(buses)} buses, "
                  f"{sum(len(bus['members']) for bus in buses.values())} bus bits, supply pins {', '.join(pg_pins)} (not in the netlist, not compared)")
        check.fail_some(f"{corner}: pins not in the netlist", set(pins) - scalars)
        check.fail_some(f"{corner}: netlist ports without a pin", scalars - set(pins))
        check.fail_some(f"{corner}: buses not in the netlist", set(buses) - set(vectors))
        check.fail_some(f"{corner}: netlist buses without a bus", set(vectors) - set(buses))
        wrong = [name for name in set(pins) & scalars if pins[name] != ports[name][0]]
        check.fail_some(f"{corner}: pins whose direction differs", wrong)
        wrong = []
        for name in set(buses) & set(vectors):
            bus = buses[name]
            msb, lsb = vectors[name]
            bits = set(netlist.bits(name, (msb, lsb)))
            if (bus["width"], bus["from"], bus["to"]) != (abs(msb - lsb) + 1, msb, lsb):
                wrong.append(f"{name} [{bus['from']}:{bus['to']}] of {bus['width']} against [{msb}:{lsb}]")
            elif bus["direction"] != ports[name][0] or set(bus["members"].values()) - {ports[name][0], None}:
                wrong.append(f"{name} is {bus['direction']} against {ports[name][0]}")
            elif set(bus["members"]) != bits:
                wrong.append(f"{name} has {len(bus['members'])} bit pins against {len(bits)} bits")
        check.fail_some(f"{corner}: buses that differ", wrong)
        matched = len(set(pins) & scalars) + len(set(buses) & set(vectors))
        check.say(f"{corner}: {matched} of {len(ports)} ports matched by name")
    return check


def check_netlist(views, top, signed_path):
    check = Check("netlist")
    path = views / f"{top}.v"
    check.say(f"comparing {path} with {signed_path}")
    comment = re.compile(r"^\s*(//.*|/\*.*\*/\s*)$")
    texts = []
    for source in (path, signed_path):
        lines = read_text(source).splitlines()
        kept = [line for line in lines if not comment.match(line)]
        check.say(f"{source.name}: {len(lines)} lines, {len(lines) - len(kept)} comment lines removed")
        texts.append(kept)
    handed, signed = texts
    differ = [number for number, (a, b) in enumerate(zip(handed, signed), 1) if a != b]
    if len(handed) != len(signed):
        check.fail(f"{len(handed)} lines against {len(signed)}")
    if differ:
        first = differ[0]
        check.fail(f"line {first} differs (one of {len(differ)}): "
                   f"'{handed[first - 1].strip()}' against '{signed[first - 1].strip()}'")
    if not differ and len(handed) == len(signed):
        check.say(f"{len(handed)} lines equal")
    return check


# SPEF: the nets each corner extracted

def spef_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_spef_nets(path, top):
    names = {}
    nets = []
    design = None
    section = None
    with open(path) as handle:
        for line in handle:
            if not line.startswith("*"):
                if section == "map" and line.strip():
                    raise ParseError(f"{path}: unreadable name map line '{line.strip()}'")
                continue
            words = line.split()
            keyword = words[0]
            if keyword == "*DESIGN":
                design = words[1].strip('"')
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = keyword
            elif keyword == "*D_NET":
                section = "nets"
                name = words[1]
                nets.append(spef_name(names[name] if name in names else name))
            elif keyword in ("*R_NET", "*D_PNET", "*R_PNET"):
                raise ParseError(f"{path}: {keyword} is not read by this check")
            elif section == "map" and re.fullmatch(r"\*\d+", keyword):
                names[keyword] = words[1]
    if design != top:
        raise ParseError(f"{path}: *DESIGN is {design}, not {top}")
    if not nets:
        raise ParseError(f"{path}: no *D_NET")
    return nets


def check_spef(views, top, corners, netlist):
    check = Check("spef")
    known = netlist.net_bits() | netlist.port_bits()
    groups = {}
    for bit in known:
        groups.setdefault(netlist.root(bit), set()).add(bit)
    pins = {root: sum(netlist.pins[bit] for bit in members) + len(members & netlist.port_bits())
            for root, members in groups.items()}
    multi = {root for root, count in pins.items() if count >= 2}
    single = {root for root, count in pins.items() if count == 1}
    idle = {root for root, count in pins.items() if count == 0}
    check.say(f"netlist {netlist.path.name}: {netlist.instances} instances, {len(known)} nets and port bits "
              f"in {len(groups)} connected nets: {len(multi)} with two pins or more, {len(single)} with one, {len(idle)} with none")
    for corner in corners:
        path = views / f"{top}_{corner}.spef"
        check.say(f"reading {path}")
        nets = read_spef_nets(path, top)
        twice = [name for name, count in Counter(nets).items() if count > 1]
        unknown = [name for name in set(nets) if name not in known]
        found = {netlist.root(name) for name in nets if name in known}
        missing = multi - found
        check.say(f"{corner}: {len(nets)} D_NETs, {len(nets) - len(unknown)} named in the netlist, "
                  f"{len(multi & found)} of {len(multi)} nets with two pins or more present, "
                  f"{len(found - multi)} others present")
        check.fail_some(f"{corner}: D_NETs that are not a net or port of the netlist", unknown)
        check.fail_some(f"{corner}: D_NETs written twice", twice)
        check.fail_some(f"{corner}: netlist nets with two pins or more and no D_NET", [sorted(groups[root])[0] for root in missing])
    return check


# Manifest of the view files

def view_files(top, corners, modes):
    return ([f"{top}.gds", f"{top}.lef", f"{top}.v"]
            + [f"{top}_{corner}.lib" for corner in corners]
            + [f"{top}_{corner}.spef" for corner in corners]
            + [f"{top}_{mode}.sdc" for mode in modes])


def write_manifest(arguments):
    views = Path(arguments.views)
    lines = [f"# Hand-off views of {arguments.top}, revision {arguments.revision}, from {' and '.join(arguments.source)}",
             "# Generated by flow/check_views.py after the view check passed. Columns: sha256, bytes, file"]
    total = 0
    for name in view_files(arguments.top, arguments.corners.split(), arguments.modes.split()):
        path = views / name
        if not path.is_file():
            sys.exit(f"views: manifest: {path} is missing")
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
        size = path.stat().st_size
        total += size
        lines.append(f"{digest.hexdigest()}  {size:>10}  {name}")
        print(f"views: manifest: {name} {size} bytes sha256 {digest.hexdigest()}", flush=True)
    (views / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"views: manifest: {len(lines) - 2} files, {total} bytes, written to {views / 'manifest.txt'}")


def run_checks(arguments):
    views = Path(arguments.views)
    corners = arguments.corners.split()
    chosen = arguments.only or ["lef", "liberty", "netlist", "spef"]
    netlist = None
    results = []
    for name in chosen:
        try:
            if name == "lef":
                results.append(check_lef(views, arguments.top, Path(arguments.def_file)))
            elif name == "netlist":
                results.append(check_netlist(views, arguments.top, Path(arguments.netlist)))
            else:
                if netlist is None:
                    print(f"views: reading {views / (arguments.top + '.v')}", flush=True)
                    netlist = Netlist(views / f"{arguments.top}.v")
                    if netlist.top != arguments.top:
                        raise ParseError(f"the netlist's module is {netlist.top}, not {arguments.top}")
                check = check_liberty if name == "liberty" else check_spef
                results.append(check(views, arguments.top, corners, netlist))
        except (ParseError, OSError, KeyError, ValueError, IndexError) as error:
            check = Check(name)
            check.fail(f"could not be read: {error}")
            results.append(check)
    for check in results:
        count = len(check.faults)
        check.say("PASS" if not count else f"FAIL, {count} fault{'s' if count > 1 else ''}")
    failed = [check.name for check in results if check.faults]
    print(f"views: {views}: {len(results) - len(failed)} of {len(results)} checks pass"
          + (f", {' '.join(failed)} failed" if failed else ""))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and compare them with the routed design.")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("--views", required=True)
    check.add_argument("--top", required=True)
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--netlist", required=True, help="the signed-off netlist")
    check.add_argument("--corners", required=True)
    check.add_argument("--only", action="append", choices=["lef", "liberty", "netlist", "spef"])
    manifest = commands.add_parser("manifest")
    manifest.add_argument("--views", required=True)
    manifest.add_argument("--top", required=True)
    manifest.add_argument("--corners", required=True)
    manifest.add_argument("--modes", required=True)
    manifest.add_argument("--revision", required=True)
    manifest.add_argument("--source", action="append", required=True)
    arguments = parser.parse_args()
    if arguments.command == "check":
        sys.exit(run_checks(arguments))
    write_manifest(arguments)


if __name__ == "__main__":
    main()
