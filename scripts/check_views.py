#!/usr/bin/env python3
import argparse
import bisect
import hashlib
import re
import sys
import tomllib
from pathlib import Path

SUPPLY_PORTS = {"VDD": "POWER", "VSS": "GROUND"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = []

    def fail(self, part, text):
        self.failures.append(f"{part}: {text}")

    def note(self, part, text):
        print(f"{part}: {text}")


def read_text(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"{path} is missing or empty")
    return path.read_text()


def bus_base(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def port_groups(bits):
    groups = {}
    for name, direction in bits.items():
        base, index = bus_base(name)
        entry = groups.setdefault(base, [set(), set()])
        entry[0].add(direction)
        if index is not None:
            entry[1].add(index)
    return {base: ("/".join(sorted(directions)), tuple(sorted(indices)) or None)
            for base, (directions, indices) in groups.items()}


def compare_ports(report, part, reference_name, reference, name, other):
    for base in sorted(set(reference) | set(other)):
        if base not in other:
            report.fail(part, f"{name} has no port {base}, {reference_name} has it")
        elif base not in reference:
            report.fail(part, f"{name} has the port {base}, {reference_name} has not")
        elif reference[base] != other[base]:
            report.fail(part, f"port {base} is {describe(reference[base])} in {reference_name}, "
                              f"{describe(other[base])} in {name}")


def describe(group):
    direction, indices = group
    if indices is None:
        return f"a {direction} bit"
    return f"{direction} [{indices[-1]}:{indices[0]}] ({len(indices)} bits)"


# VERILOG NETLIST

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:]|\S")


class Netlist:
    def __init__(self):
        self.ports = {}        # bit name: input, output or inout
        self.ranges = {}       # net or port name: (msb, lsb)
        self.instances = {}    # name: (cell, {pin: [nets]})


def read_verilog(path, top):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path}: ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Unreadable(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        position += 1
        return token

    def identifier():
        token = take()
        if token.startswith("\\"):
            return token[1:]
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token):
            raise Unreadable(f"{path}: name expected, '{token}' found near token {position}")
        return token

    def number():
        token = take()
        if not token.isdigit():
            raise Unreadable(f"{path}: number expected, '{token}' found near token {position}")
        return int(token)

    def bit_range():
        take("[")
        msb = number()
        take(":")
        lsb = number()
        take("]")
        return msb, lsb

    def bits_of(name, netlist):
        if name in netlist.ranges:
            msb, lsb = netlist.ranges[name]
            step = 1 if lsb >= msb else -1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def reference(netlist):
        token = peek()
        if token == "{":
            take("{")
            nets = reference(netlist)
            while peek() == ",":
                take(",")
                nets += reference(netlist)
            take("}")
            return nets
        if re.fullmatch(r"\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+", token or ""):
            take()
            return [f"constant {token}"]
        name = identifier()
        if peek() == "[":
            take("[")
            msb = number()
            if peek() == ":":
                take(":")
                lsb = number()
                take("]")
                step = 1 if lsb >= msb else -1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            take("]")
            return [f"{name}[{msb}]"]
        return bits_of(name, netlist)

    modules = {}
    while peek() is not None:
        take("module")
        name = identifier()
        netlist = Netlist()
        header = []
        take("(")
        while peek() != ")":
            header.append(identifier())
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        while peek() != "endmodule":
            keyword = peek()
            if keyword is None:
                raise Unreadable(f"{path}: module {name} has no endmodule")
            if keyword in ("input", "output", "inout", "wire"):
                take()
                span = bit_range() if peek() == "[" else None
                while True:
                    net = identifier()
                    if span:
                        netlist.ranges[net] = span
                    if keyword != "wire":
                        for bit in bits_of(net, netlist):
                            netlist.ports[bit] = keyword
                    if peek() != ",":
                        break
                    take(",")
                take(";")
            elif keyword in ("assign", "reg", "supply0", "supply1", "tri", "always", "initial", "parameter"):
                raise Unreadable(f"{path}: '{keyword}' is not read by this check")
            else:
                cell = identifier()
                instance = identifier()
                pins = {}
                take("(")
                while peek() != ")":
                    take(".")
                    pin = identifier()
                    take("(")
                    nets = reference(netlist) if peek() != ")" else []
                    take(")")
                    if len(nets) > 1:
                        # Bus bits run from the most significant down to 0.
                        for offset, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - offset}]"] = [net]
                    else:
                        pins[pin] = nets
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                if instance in netlist.instances:
                    raise Unreadable(f"{path}: instance {instance} is declared twice")
                netlist.instances[instance] = (cell, pins)
        take("endmodule")
        declared = {bus_base(bit)[0] for bit in netlist.ports}
        missing = [port for port in header if port not in declared]
        if missing:
            raise Unreadable(f"{path}: ports without a direction: {' '.join(missing[:5])}")
        modules[name] = netlist
    if top not in modules:
        raise Unreadable(f"{path} has no module {top}")
    return modules[top]


def read_cell_directions(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], {})
                cell_name = words[1]
            elif words[0] == "PIN" and cell is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell is not None and pin is not None:
                cell[pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif cell is not None and words[1] == cell_name:
                    cell = None
    if not cells:
        raise Unreadable("the cell LEFs hold no cell")
    return cells


class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = {}
        unknown = set()
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[bit] = ("port", bit)
        for name, (cell, pins) in netlist.instances.items():
            if cell not in directions:
                unknown.add(cell)
                continue
            for pin, nets in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise Unreadable(f"cell {cell} has no pin {pin} in the cell LEFs")
                if direction != "output":
                    continue
                for net in nets:
                    if net in self.drivers:
                        raise Unreadable(f"net {net} has two drivers")
                    self.drivers[net] = ("pin", name, pin)
        if unknown:
            raise Unreadable(f"cells missing from the cell LEFs: {' '.join(sorted(unknown)[:5])}")

    def input_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        if len(nets) != 1:
            raise Unreadable(f"{instance}/{pin} is not connected to one net")
        return nets[0]

    def source(self, net):
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return ("none", net), inversions
            if driver[0] == "port":
                return driver, inversions
            cell = self.netlist.instances[driver[1]][0]
            if BUFFER.match(cell):
                net = self.input_net(driver[1], "A")
            elif INVERTER.match(cell):
                inversions += 1
                net = self.input_net(driver[1], "A")
            else:
                return driver, inversions
        return ("loop", net), inversions


# LEF ABSTRACT

def read_lef(path, top):
    lines = read_text(path).splitlines()
    units = None
    macro = None
    state = ["library"]
    block_end = None
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        where = state[-1]
        key = words[0]

        def bad():
            raise Unreadable(f"{path}:{number}: '{line}' is not read by this check")

        if where == "skip":
            if words == ["END", block_end]:
                state.pop()
            continue
        if where == "library":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if key == "UNITS":
                state.append("units")
            elif key in ("VIA", "SITE") and len(words) >= 2:
                state.append("skip")
                block_end = words[1]
            elif key == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "size": None, "pins": {}, "obs": {}}
                state.append("macro")
            elif words == ["END", "LIBRARY"]:
                state.append("done")
            else:
                bad()
        elif where == "units":
            if key == "DATABASE" and len(words) == 4:
                units = float(words[2])
            elif words == ["END", "UNITS"]:
                state.pop()
            else:
                bad()
        elif where == "macro":
            if key in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "ORIGIN", "PROPERTY"):
                continue
            if key == "SIZE" and len(words) == 5 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": "SIGNAL", "shapes": [], "vias": 0}
                if words[1] in macro["pins"]:
                    raise Unreadable(f"{path}:{number}: pin {words[1]} twice")
                macro["pins"][words[1]] = pin
                pin_name = words[1]
                state.append("pin")
            elif words == ["OBS"]:
                state.append("obs")
                layer = None
            elif words == ["END", macro["name"]]:
                state.pop()
            else:
                bad()
        elif where == "pin":
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "SHAPE" or key.startswith("ANTENNA"):
                continue
            elif words == ["PORT"]:
                state.append("port")
                layer = None
            elif words == ["END", pin_name]:
                state.pop()
            else:
                bad()
        elif where in ("port", "obs"):
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT" and words[-1] == ";" and layer is not None:
                values = [float(value) for value in words[1:-1] if value != "MASK"][-4:]
                if len(values) != 4:
                    bad()
                x0, y0, x1, y1 = values
                rect = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if where == "port":
                    pin["shapes"].append(rect)
                else:
                    macro["obs"].setdefault(layer, []).append(rect[1:])
            elif key == "VIA":
                if where == "port":
                    pin["vias"] += 1
            elif key == "CLASS" and where == "port":
                continue
            elif words == ["END"]:
                state.pop()
            else:
                bad()
        elif where == "done":
            bad()
    if state[-1] != "done":
        raise Unreadable(f"{path}: no END LIBRARY")
    if units is None or macro is None or macro["name"] != top or macro["size"] is None:
        raise Unreadable(f"{path}: no units, or no macro {top} with a size")
    return macro


# DEF PINS

DEF_ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    units = None
    die = None
    pins = {}
    with open(path) as stream:
        header = []
        for line in stream:
            if line.startswith("PINS"):
                break
            header.append(line)
        else:
            raise Unreadable(f"{path} has no PINS section")
        for line in header:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}: DIEAREA is not a rectangle")
                die = numbers
        section = []
        for line in stream:
            if line.startswith("END PINS"):
                break
            section.append(line)
        else:
            raise Unreadable(f"{path}: PINS has no end")
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    tokens = " ".join(section).split()
    position = 0
    pin = None
    while position < len(tokens):
        token = tokens[position]
        if token == "-":
            name = tokens[position + 1]
            pin = pins.setdefault(name, {"direction": None, "use": "SIGNAL", "shapes": [], "place": None})
            position += 2
        elif token == "+" and pin is not None:
            key = tokens[position + 1]
            if key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = tokens[position + 2]
                position += 3
            elif key in ("PORT", "SPECIAL"):
                position += 2
            elif key == "LAYER":
                layer = tokens[position + 2]
                numbers = [tokens[position + 4], tokens[position + 5], tokens[position + 8], tokens[position + 9]]
                if tokens[position + 3] != "(" or tokens[position + 7] != "(":
                    raise Unreadable(f"{path}: pin {name} has a LAYER that is not a rectangle")
                pin["shapes"].append([layer] + [float(value) for value in numbers])
                position += 11
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y, orient = float(tokens[position + 3]), float(tokens[position + 4]), tokens[position + 6]
                if orient not in DEF_ORIENT:
                    raise Unreadable(f"{path}: pin {name} has the orientation {orient}")
                pin["place"] = (x, y, orient)
                position += 7
            else:
                raise Unreadable(f"{path}: pin {name} has '+ {key}', which this check does not read")
        elif token == ";":
            pin = None
            position += 1
        else:
            raise Unreadable(f"{path}: '{token}' in PINS is not read by this check")
    shapes = {}
    for name, pin in pins.items():
        if pin["place"] is None:
            raise Unreadable(f"{path}: pin {name} is not placed")
        x, y, orient = pin["place"]
        rects = []
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            corners = [DEF_ORIENT[orient](x0, y0), DEF_ORIENT[orient](x1, y1)]
            xs = [x + cx for cx, _ in corners]
            ys = [y + cy for _, cy in corners]
            rects.append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
        shapes[name] = {"direction": pin["direction"], "use": pin["use"], "shapes": rects}
    return [value / units for value in die], shapes


# INTERFACE SPECIFICATION

def read_interface(path):
    lines = read_text(path).splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == "Ports" and set(lines[i + 1].strip()) == {"-"})
        table = next(i for i in range(start, len(lines)) if lines[i].strip().startswith(".. list-table::"))
    except StopIteration:
        raise Unreadable(f"{path} has no Ports table")
    rows = []
    for line in lines[table + 1:]:
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") or line.rstrip() == "     -":
            if not rows:
                raise Unreadable(f"{path}: a cell before the first row of the Ports table")
            rows[-1].append(line[7:].strip())
        elif line.startswith("     ") and rows:
            rows[-1][-1] += " " + line.strip()
        elif line.strip() and not line.startswith("   :") and rows:
            break
    if not rows or rows[0][:6] != ["Port", "Dir", "Width", "Clock", "Edge", "Meaning"]:
        raise Unreadable(f"{path}: the Ports table has not the columns Port, Dir, Width, Clock, Edge, Meaning")
    ports = {}
    for row in rows[1:]:
        if len(row) != 6:
            raise Unreadable(f"{path}: the Ports row {row[0]} has {len(row)} cells")
        names = re.findall(r"``([A-Za-z_0-9]+)``", row[0])
        widths = [int(width) for width in re.findall(r"\d+", row[2])]
        if len(widths) == 1:
            widths *= len(names)
        direction = {"in": "input", "out": "output"}.get(row[1])
        if not names or len(widths) != len(names) or direction is None:
            raise Unreadable(f"{path}: the Ports row '{row[0]}' cannot be read")
        for name, width in zip(names, widths):
            ports[name] = (direction, width, row[4])
    return ports


# LIBERTY

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\'$\[\]/*&|^]+|[(){}:;,]|\S')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise Unreadable(f"{path}: '}}' without a group")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            value = tokens[position + 2] if position + 2 < len(tokens) else None
            closing = tokens[position + 3] if position + 3 < len(tokens) else None
            if value in (None, ";", "{", "}", "(", ")") or closing not in (";", "}"):
                raise Unreadable(f"{path}: attribute {name} is not one value and a semicolon")
            stack[-1].attrs[name] = unquote(value)
            position += 3
        elif following == "(":
            end = position + 2
            args = []
            while end < len(tokens) and tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(unquote(tokens[end]))
                end += 1
            if end >= len(tokens):
                raise Unreadable(f"{path}: {name} ( has no end")
            after = tokens[end + 1] if end + 1 < len(tokens) else None
            if after == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].complex.setdefault(name, []).append(args)
                position = end + 1
        else:
            raise Unreadable(f"{path}: '{name}' followed by '{following}' is not Liberty")
    if len(stack) != 1 or len(root.groups) != 1 or root.groups[0].kind != "library":
        raise Unreadable(f"{path}: not one closed library group")
    return root.groups[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        if group.args and group.args[0] != "scalar" and template is None:
            raise Unreadable(f"table template {group.args[0]} is not defined")
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            variable = template.attrs.get(f"variable_{axis}") if template else None
            if variable is None:
                break
            index = group.complex.get(f"index_{axis}") or template.complex.get(f"index_{axis}")
            if not index:
                raise Unreadable(f"table {group.kind} has no index_{axis}")
            self.variables.append(variable)
            self.indices.append(numbers(index[0][0]))
        rows = [numbers(row) for row in group.complex.get("values", [[]])[0]]
        if not rows:
            raise Unreadable(f"table {group.kind} has no values")
        if len(self.indices) == 0:
            self.values = rows[0][0]
        elif len(self.indices) == 1:
            self.values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
            if len(self.values) != len(self.indices[0]):
                raise Unreadable(f"table {group.kind} does not fit its index")
        else:
            self.values = rows
            if len(rows) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in rows):
                raise Unreadable(f"table {group.kind} does not fit its indices")

    def at(self, **point):
        if not self.indices:
            return self.values
        positions = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                raise Unreadable(f"no value given for the table variable {variable}")
            positions.append(bracket(index, point[variable]))
        if len(positions) == 1:
            (low, high, share), = positions
            return self.values[low] + share * (self.values[high] - self.values[low])
        (low1, high1, share1), (low2, high2, share2) = positions
        first = self.values[low1][low2] + share2 * (self.values[low1][high2] - self.values[low1][low2])
        second = self.values[high1][low2] + share2 * (self.values[high1][high2] - self.values[high1][low2])
        return first + share1 * (second - first)


def bracket(index, value):
    # Beyond the ends of the index the table is extrapolated.
    if len(index) == 1:
        return 0, 0, 0.0
    high = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
    low = high - 1
    return low, high, (value - index[low]) / (index[high] - index[low])


class Model:
    def __init__(self, path, top):
        library = read_liberty(path)
        if library.attrs.get("time_unit") != "1ps":
            raise Unreadable(f"{path}: time unit {library.attrs.get('time_unit')}, 1ps expected")
        if library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
            raise Unreadable(f"{path}: capacitance unit is not 1 fF")
        templates = {group.args[0]: group for group in library.children("lu_table_template")}
        types = {group.args[0]: group for group in library.children("type")}
        cells = [cell for cell in library.children("cell") if cell.args == [top]]
        if len(cells) != 1:
            raise Unreadable(f"{path} has no cell {top}")
        self.pins = {}
        self.arcs = {}
        for pin in cells[0].children("pin"):
            self.add_pin(pin, pin.attrs.get("direction"), templates)
        for bus in cells[0].children("bus"):
            kind = types.get(bus.attrs.get("bus_type"))
            if kind is None:
                raise Unreadable(f"{path}: bus {bus.args[0]} has no type")
            low, high = sorted((int(kind.attrs["bit_from"]), int(kind.attrs["bit_to"])))
            width = int(kind.attrs["bit_width"])
            bits = [pin for pin in bus.children("pin")]
            if width != high - low + 1 or len(bits) != width:
                raise Unreadable(f"{path}: bus {bus.args[0]} holds {len(bits)} pins for a width of {width}")
            for pin in bits:
                if bus_base(pin.args[0])[0] != bus.args[0]:
                    raise Unreadable(f"{path}: bus {bus.args[0]} holds the pin {pin.args[0]}")
                self.add_pin(pin, pin.attrs.get("direction", bus.attrs.get("direction")), templates)

    def add_pin(self, pin, direction, templates):
        name = pin.args[0]
        if direction not in ("input", "output", "inout"):
            raise Unreadable(f"pin {name} has no direction")
        self.pins[name] = direction
        for timing in pin.children("timing"):
            arc = {
                "type": timing.attrs.get("timing_type", "combinational"),
                "sense": timing.attrs.get("timing_sense", "positive_unate"),
                "related": timing.attrs.get("related_pin"),
                "early": "sdf_cond" in timing.attrs,
                "tables": {table.kind: Table(table, templates) for table in timing.groups},
            }
            self.arcs.setdefault(name, []).append(arc)


# SDC

def tcl_words(text, where):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        start = position
        if text[position] in "{[":
            opening, closing = text[position], "}" if text[position] == "{" else "]"
            depth = 0
            while position < len(text):
                if text[position] == opening:
                    depth += 1
                elif text[position] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            if depth:
                raise Unreadable(f"{where}: unbalanced {opening}")
            word = text[start + 1:position] if opening == "{" else text[start:position + 1]
            position += 1
        elif text[position] == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise Unreadable(f"{where}: unbalanced quote")
            word = text[position + 1:end]
            position = end + 1
        else:
            while position < len(text) and not text[position].isspace():
                position += 1
            word = text[start:position]
        words.append(word)
    return words


def sdc_objects(word, where):
    if not (word.startswith("[") and word.endswith("]")):
        return [("name", name) for name in tcl_words(word, where)]
    inner = tcl_words(word[1:-1], where)
    command = inner[0]
    if command == "list":
        return [item for part in inner[1:] for item in sdc_objects(part, where)]
    kinds = {"get_ports": "port", "get_pins": "pin", "get_cells": "cell", "get_clocks": "clock",
             "get_lib_cells": "lib_cell", "get_nets": "net"}
    if command not in kinds or len(inner) != 2:
        raise Unreadable(f"{where}: '{word[:80]}' is not read by this check")
    return [(kinds[command], name) for name in tcl_words(inner[1], where)]


SDC_OPTIONS = {
    "current_design": ({}, 1),
    "create_clock": ({"-name": 1, "-period": 1, "-waveform": 1, "-add": 0, "-comment": 1}, None),
    "set_clock_uncertainty": ({"-setup": 0, "-hold": 0, "-from": 1, "-to": 1}, None),
    "set_propagated_clock": ({}, 1),
    "set_input_delay": ({"-clock": 1, "-clock_fall": 0, "-min": 0, "-max": 0, "-rise": 0, "-fall": 0,
                         "-add_delay": 0, "-reference_pin": 1, "-network_latency_included": 0,
                         "-source_latency_included": 0}, 2),
    "set_max_delay": ({"-ignore_clock_latency": 0, "-from": 1, "-to": 1, "-through": 1, "-rise_from": 1,
                       "-fall_from": 1, "-rise_to": 1, "-fall_to": 1, "-comment": 1}, 1),
    "set_min_delay": ({"-ignore_clock_latency": 0, "-from": 1, "-to": 1, "-through": 1, "-comment": 1}, 1),
    "set_false_path": ({"-setup": 0, "-hold": 0, "-from": 1, "-to": 1, "-through": 1, "-rise_from": 1,
                        "-fall_from": 1, "-rise_to": 1, "-fall_to": 1, "-comment": 1}, 0),
    "set_load": ({"-pin_load": 0, "-wire_load": 0, "-min": 0, "-max": 0, "-rise": 0, "-fall": 0,
                  "-subtract_pin_load": 0}, 2),
    "set_driving_cell": ({"-library": 1, "-lib_cell": 1, "-pin": 1, "-from_pin": 1,
                          "-input_transition_rise": 1, "-input_transition_fall": 1, "-rise": 0, "-fall": 0,
                          "-min": 0, "-max": 0}, 1),
    "set_case_analysis": ({}, 2),
    "set_timing_derate": ({"-early": 0, "-late": 0, "-cell_delay": 0, "-net_delay": 0, "-cell_check": 0,
                           "-data": 0, "-clock": 0, "-rise": 0, "-fall": 0}, None),
}
SDC_OPTIONS["set_output_delay"] = SDC_OPTIONS["set_input_delay"]


def read_sdc(path):
    lines = read_text(path).splitlines()
    commands = []
    pending = ""
    start = 0
    for number, line in enumerate(lines, 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        commands.append((start, pending + line))
        pending = ""
    if pending:
        raise Unreadable(f"{path}: ends inside a command")

    sdc = {"clocks": {}, "uncertainty": {}, "inputs": {}, "outputs": {}, "bounds": {}, "no_hold": set(),
           "constants": {}, "loads": {}, "ports": set()}
    derates = {"-early": [1.0], "-late": [1.0]}
    for number, text in commands:
        where = f"{path}:{number}"
        words = tcl_words(text, where)
        command = words[0]
        if command not in SDC_OPTIONS:
            raise Unreadable(f"{where}: the command {command} is not read by this check")
        spec, positional_count = SDC_OPTIONS[command]
        options = {}
        positional = []
        position = 1
        while position < len(words):
            word = words[position]
            if word.startswith("-") and not re.fullmatch(r"-?[\d.]+(e-?\d+)?", word):
                if word not in spec:
                    raise Unreadable(f"{where}: {command} {word} is not read by this check")
                if spec[word]:
                    options[word] = words[position + 1]
                    position += 2
                else:
                    options[word] = True
                    position += 1
            else:
                positional.append(word)
                position += 1
        if positional_count is not None and len(positional) != positional_count:
            raise Unreadable(f"{where}: {command} has {len(positional)} plain arguments")
        for value in list(options.values()) + positional:
            if isinstance(value, str):
                for kind, name in (sdc_objects(value, where) if value.startswith("[") else []):
                    if kind == "port":
                        sdc["ports"].add(name)

        if command == "create_clock":
            sources = [name for kind, name in sdc_objects(positional[0], where) if kind == "port"]
            period = float(options["-period"])
            waveform = numbers(options.get("-waveform", f"0 {period / 2}"))
            sdc["clocks"][options["-name"]] = {"period": period, "waveform": waveform, "ports": sources}
        elif command == "set_clock_uncertainty":
            side = "setup" if "-setup" in options else "hold" if "-hold" in options else "both"
            value = float(positional[0])
            for clock in tcl_words(" ".join(positional[1:]), where):
                for kind in (("setup", "hold") if side == "both" else (side,)):
                    sdc["uncertainty"][(clock, kind)] = value
        elif command in ("set_input_delay", "set_output_delay"):
            value = float(positional[0])
            clock = [name for kind, name in sdc_objects(options["-clock"], where)]
            if len(clock) != 1:
                raise Unreadable(f"{where}: {command} names {len(clock)} clocks")
            sides = [side for side in ("min", "max") if f"-{side}" in options] or ["min", "max"]
            reference = [name for kind, name in sdc_objects(options["-reference_pin"], where)] \
                if "-reference_pin" in options else [None]
            if len(reference) != 1:
                raise Unreadable(f"{where}: {command} names {len(reference)} reference pins")
            table = sdc["inputs" if command == "set_input_delay" else "outputs"]
            for kind, name in sdc_objects(positional[1], where):
                entry = table.setdefault(name, {})
                key = (clock[0], "-clock_fall" in options)
                for side in sides:
                    entry.setdefault(key, {})[side] = (value, reference[0])
        elif command == "set_max_delay":
            source = options.get("-from")
            if source and "-to" not in options and "-through" not in options:
                objects = sdc_objects(source, where)
                for kind, name in objects:
                    if kind == "port":
                        sdc["bounds"][name] = (float(positional[0]), "-ignore_clock_latency" in options)
        elif command == "set_false_path":
            source = options.get("-from")
            if source and "-hold" in options and "-to" not in options and "-through" not in options:
                for kind, name in sdc_objects(source, where):
                    if kind == "port":
                        sdc["no_hold"].add(name)
        elif command == "set_case_analysis":
            for kind, name in sdc_objects(positional[1], where):
                sdc["constants"][name] = positional[0]
        elif command == "set_load":
            for kind, name in sdc_objects(positional[1], where):
                sdc["loads"][name] = float(positional[0])
        elif command == "set_timing_derate" and len(positional) == 1 and "-cell_check" not in options:
            for side in ("-early", "-late"):
                if side in options:
                    derates[side].append(float(positional[0]))
    if not sdc["clocks"]:
        raise Unreadable(f"{path} creates no clock")
    # Block-wide derates, the wider where cells and nets differ
    sdc["derates"] = (min(derates["-early"]), max(derates["-late"]))
    return sdc


# SPEF

SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*POWER_NETS",
               "*GROUND_NETS"}
SPEF_VALUES = re.compile(r"\d+ \S+( \S+)? [-+\d.eE]+")


def read_spef(path):
    name_map = {}
    ports = {}
    connections = {}
    design = None
    section = None
    net = None

    def unescape(text):
        return text.replace("\\", "")

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line:
                continue
            fields = line.split()
            keyword = fields[0]
            if keyword[:1] == "*" and keyword[1:2].isalpha():
                if keyword == "*DESIGN":
                    design = line.split('"')[1]
                elif keyword == "*D_NET" and len(fields) == 3:
                    net = unescape(name_map.get(fields[1], fields[1]))
                    connections[net] = []
                elif keyword in ("*I", "*P") and section == "conn":
                    if keyword == "*P":
                        connections[net].append(("port", unescape(name_map.get(fields[1], fields[1])), None))
                    else:
                        instance, pin = fields[1].rsplit(":", 1)
                        connections[net].append(("pin", unescape(name_map.get(instance, instance)), pin))
                    continue
                elif keyword not in SPEF_HEADER and keyword not in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES", "*END"):
                    raise Unreadable(f"{path}:{number}: '{line[:60]}' is not read by this check")
                section = {"*NAME_MAP": "map", "*PORTS": "ports", "*CONN": "conn", "*CAP": "values",
                           "*RES": "values"}.get(keyword)
            elif section == "map" and len(fields) == 2 and keyword[:1] == "*":
                name_map[keyword] = fields[1]
            elif section == "ports" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                ports[unescape(name_map.get(keyword, keyword))] = fields[1]
            elif section == "values" and SPEF_VALUES.fullmatch(line):
                continue
            else:
                raise Unreadable(f"{path}:{number}: '{line[:60]}' is not read by this check")
    if design is None:
        raise Unreadable(f"{path} names no design")
    return design, ports, connections


# GDS

def gds_top_cells(path):
    data = Path(path).read_bytes()
    defined = set()
    used = set()
    position = 0
    size = len(data)
    while position + 4 <= size:
        length = data[position] << 8 | data[position + 1]
        kind = data[position + 2]
        if length < 4:
            raise Unreadable(f"{path}: record of length {length} at byte {position}")
        if kind in (0x06, 0x12):
            name = data[position + 4:position + length].rstrip(b"\0").decode()
            (defined if kind == 0x06 else used).add(name)
        elif kind == 0x04:
            break
        position += length
    if not defined:
        raise Unreadable(f"{path} holds no cell")
    return sorted(defined - used)


# CHECKS

def check_inputs(report, views):
    digests = {}
    for line in read_text(views / "inputs.sha256").splitlines():
        digest, name = line.split(None, 1)
        path = Path(name.strip())
        if not path.is_file():
            report.fail("inputs", f"{path} is gone")
        elif hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            report.fail("inputs", f"{path} has changed since the views were made")
        digests[path.name] = digest
    report.note("inputs", f"{len(digests)} files of the flow against the checksums the views were made from")
    return digests


def check_pins(report, args, views, top, netlist, power_netlist, models):
    lef = read_lef(views / f"{top}.lef", top)
    width, height = lef["size"]
    signal_bits = {name: (pin["direction"] or "none").lower() for name, pin in lef["pins"].items()
                   if pin["use"] in ("SIGNAL", "CLOCK")}
    lef_groups = port_groups(signal_bits)
    netlist_groups = port_groups(netlist.ports)
    compare_ports(report, "pins", "the netlist", netlist_groups, "the LEF", lef_groups)

    # SUPPLY PINS
    for name, use in SUPPLY_PORTS.items():
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use:
            report.fail("pins", f"the LEF has no {use} pin {name}")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != set(args.supply_layers) or pin["vias"]:
            report.fail("pins", f"{name} lies on {' '.join(sorted(layers))} with {pin['vias']} vias, "
                                f"{' and '.join(args.supply_layers)} alone expected")
        if power_netlist.ports.get(name) != "inout":
            report.fail("pins", f"the netlist with supplies has no inout port {name}")
    extra = set(lef["pins"]) - set(signal_bits) - set(SUPPLY_PORTS)
    if extra:
        report.fail("pins", f"the LEF has pins of other use: {' '.join(sorted(extra))}")
    power_signals = {bit: direction for bit, direction in power_netlist.ports.items() if bit not in SUPPLY_PORTS}
    compare_ports(report, "pins", "the netlist", netlist_groups, "the netlist with supplies", port_groups(power_signals))

    # BLOCKAGES
    blocked = set(lef["obs"])
    if blocked != set(args.blocked_layers):
        report.fail("pins", f"the LEF blocks {' '.join(sorted(blocked))}, {' '.join(args.blocked_layers)} expected")
    for layer in args.blocked_layers:
        if (0.0, 0.0, width, height) not in lef["obs"].get(layer, []):
            report.fail("pins", f"the blockage on {layer} does not cover the block")

    # SIGNAL PINS AGAINST THE DEF
    die, def_pins = read_def_pins(args.flow_def)
    if [round(value, 3) for value in die] != [0.0, 0.0, round(width, 3), round(height, 3)]:
        report.fail("pins", f"the LEF size {width} x {height} is not the DEF die {die}")
    edges = {}
    for name, pin in sorted(lef["pins"].items()):
        if name in SUPPLY_PORTS:
            continue
        flow_pin = def_pins.get(name)
        lef_shapes = sorted((layer,) + tuple(round(value, 3) for value in rect) for layer, *rect in pin["shapes"])
        if flow_pin is None:
            report.fail("pins", f"LEF pin {name} is not a pin of the DEF")
            continue
        def_shapes = sorted((layer,) + tuple(round(value, 3) for value in rect) for layer, *rect in flow_pin["shapes"])
        if lef_shapes != def_shapes:
            report.fail("pins", f"LEF pin {name} lies at {lef_shapes}, the DEF has {def_shapes}")
        if (flow_pin["direction"] or "").lower() != signal_bits[name]:
            report.fail("pins", f"LEF pin {name} is {signal_bits[name]}, the DEF has {flow_pin['direction']}")
        touched = set()
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            touched |= {edge for edge, hit in (("west", x0 <= 0), ("east", x1 >= width),
                                                ("south", y0 <= 0), ("north", y1 >= height)) if hit}
        if len(touched) != 1:
            report.fail("pins", f"LEF pin {name} touches the edges {sorted(touched)}")
            continue
        edges.setdefault(bus_base(name)[0], set()).update((edge, layer) for layer, *_ in pin["shapes"] for edge in touched)
    missing = set(def_pins) - set(lef["pins"])
    if missing:
        report.fail("pins", f"DEF pins missing from the LEF: {' '.join(sorted(missing)[:5])}")

    # SIGNAL PINS AGAINST THE INTERFACE
    interface = read_interface(args.interface)
    for base, (direction, width_bits, edge) in sorted(interface.items()):
        group = lef_groups.get(base)
        if group is None:
            report.fail("pins", f"the interface port {base} is not in the LEF")
            continue
        bits = 1 if group[1] is None else len(group[1])
        if group[0] != direction or bits != width_bits:
            report.fail("pins", f"port {base} is {describe(group)} in the views, "
                                f"the interface gives {direction} of width {width_bits}")
        sides = {side for side, _ in edges.get(base, set())}
        if sides != {edge}:
            report.fail("pins", f"port {base} lies on the {' and '.join(sorted(sides))} edge, the interface gives {edge}")
    unlisted = set(lef_groups) - set(interface)
    if unlisted:
        report.fail("pins", f"ports that the interface does not list: {' '.join(sorted(unlisted))}")
    layers_by_edge = {}
    for places in edges.values():
        for edge, layer in places:
            layers_by_edge.setdefault(edge, set()).add(layer)

    # TIMING MODEL PINS
    for name, model in models.items():
        compare_ports(report, "pins", "the netlist", netlist_groups, name, port_groups(model.pins))

    report.note("pins", f"{len(signal_bits)} signal pins in {len(lef_groups)} ports, compared with both netlists, "
                        f"the DEF, the interface and {len(models)} timing models; edges "
                        + ", ".join(f"{edge} {'/'.join(sorted(layers))}" for edge, layers in sorted(layers_by_edge.items())))
    report.note("pins", f"supply pins {' '.join(SUPPLY_PORTS)} on {' '.join(args.supply_layers)} "
                        f"({sum(len(lef['pins'][name]['shapes']) for name in SUPPLY_PORTS if name in lef['pins'])} straps), "
                        f"blockages on {' '.join(sorted(blocked))}")


def check_netlists(report, args, netlist, power_netlist):
    flow = read_verilog(args.flow_netlist, args.top)
    if flow.ports != netlist.ports:
        report.fail("netlist", "the ports differ from the flow's netlist")
    physical = {name for name, (cell, pins) in flow.instances.items() if not any(pins.values())}
    logic = {name: value for name, value in flow.instances.items() if name not in physical}
    # A cell with no pin connected (a spare tie cell with its output open)
    # counts as physical on both sides.
    netlist_logic = {name: value for name, value in netlist.instances.items() if any(value[1].values())}
    if logic != netlist_logic:
        differ = sorted(set(logic) ^ set(netlist_logic))
        changed = sorted(name for name in set(logic) & set(netlist_logic) if logic[name] != netlist_logic[name])
        report.fail("netlist", f"the instances differ from the flow's netlist: {len(differ)} only on one side, "
                               f"{len(changed)} connected otherwise ({' '.join((differ + changed)[:3])})")
    power_logic = {}
    for name, (cell, pins) in power_netlist.instances.items():
        signal_pins = {pin: nets for pin, nets in pins.items() if pin not in SUPPLY_PORTS}
        for pin in SUPPLY_PORTS:
            if pins.get(pin, [pin]) != [pin]:
                report.fail("netlist", f"{name}/{pin} is not on the net {pin} in the netlist with supplies")
        if any(signal_pins.values()):
            power_logic[name] = (cell, signal_pins)
    if power_logic != netlist_logic:
        report.fail("netlist", "the netlist with supplies holds other logic cells than the netlist")
    if set(power_netlist.instances) != set(flow.instances):
        report.fail("netlist", "the netlist with supplies does not hold every cell of the flow's netlist")
    report.note("netlist", f"{len(netlist.instances)} logic cells against the flow's netlist less its "
                           f"{len(physical)} fill, decap and tap cells; {len(power_netlist.instances)} cells "
                           f"in the netlist with supplies")


def check_parasitics(report, views, top, netlist):
    design, ports, connections = read_spef(views / f"{top}.spef")
    if design != top:
        report.fail("spef", f"the SPEF is of {design}")
    expected = {bit: {"input": "I", "output": "O", "inout": "B"}[direction] for bit, direction in netlist.ports.items()}
    if ports != expected:
        report.fail("spef", f"the SPEF ports differ from the netlist's ({len(set(ports) ^ set(expected))} names)")
    pins_of_net = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            for net in nets:
                pins_of_net.setdefault(net, set()).add((name, pin))
    wrong = []
    for net, items in connections.items():
        for kind, name, pin in items:
            if kind == "pin" and (name, pin) not in pins_of_net.get(net, ()):
                wrong.append(f"{name}/{pin} on {net}")
            elif kind == "port" and name != net:
                wrong.append(f"port {name} on {net}")
    if wrong:
        report.fail("spef", f"{len(wrong)} connections that the netlist does not have, such as {wrong[0]}")
    unextracted = [net for net, pins in pins_of_net.items()
                   if len(pins) + (net in netlist.ports) > 1 and net not in connections]
    if unextracted:
        report.fail("spef", f"{len(unextracted)} connected nets without parasitics, such as {unextracted[0]}")
    report.note("spef", f"{len(connections)} nets and {sum(len(items) for items in connections.values())} connections "
                        f"against the netlist")


def check_gds(report, views, top, inputs):
    path = views / f"{top}.gds"
    tops = gds_top_cells(path)
    if tops != [top]:
        report.fail("gds", f"the top cells are {tops}, {top} expected")
    digest = hashlib.sha256(path.read_bytes()).hexdigest()
    if inputs.get("final.gds") != digest:
        report.fail("gds", "the GDS is not the flow's final.gds that the views were made from")
    report.note("gds", f"top cell {' '.join(tops)}, checksum against the flow's final.gds")


def read_chain_list(path):
    chains = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "chain" and len(fields) == 7:
                chain = int(fields[1])
                if chain in chains:
                    raise Unreadable(f"{path}:{number}: chain {chain} twice")
                chains[chain] = {"scan_in": fields[2], "scan_out": fields[3], "flops": int(fields[4]),
                                 "lockups": int(fields[5]), "out_inverted": int(fields[6]), "elements": []}
            elif kind in ("flop", "lockup") and len(fields) == 6:
                chain = int(fields[1])
                if chain not in chains:
                    raise Unreadable(f"{path}:{number}: element before its chain line")
                chains[chain]["elements"].append((int(fields[2]), kind, fields[3], fields[4], int(fields[5])))
            else:
                raise Unreadable(f"{path}:{number}: '{line[:60]}' is not a chain, flop or lockup line")
        except ValueError:
            raise Unreadable(f"{path}:{number}: a number is not a number")
    if not chains:
        raise Unreadable(f"{path} lists no chain")
    return chains


def read_stitch_list(path):
    chains = {}
    header = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        row = dict(zip(header, fields))
        row["instance"] = row["instance"].replace("\\", "")
        row["clock_root"] = row["clock_root"].replace("\\", "")
        chains.setdefault(int(row["chain"]), []).append(row)
    return chains


def trace_chain(graph, chain):
    netlist = graph.netlist
    scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
    if netlist.ports.get(scan_out) != "output":
        raise Unreadable(f"the netlist has no output {scan_out}")
    driver, out_inversions = graph.source(scan_out)
    if driver[0] != "pin" or not netlist.instances[driver[1]][0].startswith("AND2"):
        raise Unreadable(f"{scan_out} is not driven by an AND gate")
    gate = driver[1]
    sources = [graph.source(graph.input_net(gate, pin)) for pin in ("A", "B")]
    enables = [found for found in sources if found[0] == ("port", "test_mode")]
    others = [found for found in sources if found[0] != ("port", "test_mode")]
    if len(enables) != 1 or len(others) != 1:
        raise Unreadable(f"the gate {gate} of {scan_out} is not one chain input opened by test_mode")
    (driver, hop), = others
    backwards = []
    seen = set()
    while driver != ("port", scan_in):
        if driver[0] != "pin":
            raise Unreadable(f"chain {chain} reaches {driver} before {scan_in}")
        _, instance, pin = driver
        if instance in seen:
            raise Unreadable(f"chain {chain} passes {instance} twice")
        seen.add(instance)
        cell = netlist.instances[instance][0]
        if cell.startswith("SDFH") and pin == "QN":
            kind, scan_pin = "flop", "SI"
        elif cell.startswith("DLL") and pin == "Q":
            kind, scan_pin = "lockup", "D"
        else:
            raise Unreadable(f"chain {chain} reaches {instance}/{pin} ({cell})")
        backwards.append((kind, instance, hop))
        driver, hop = graph.source(graph.input_net(instance, scan_pin))
    elements = []
    inverted = hop
    for kind, instance, leaving in reversed(backwards):
        elements.append((kind, instance, inverted % 2))
        inverted += (kind == "flop") + leaving
    return elements, (inverted + out_inversions) % 2


def check_chains(report, args, views, top, netlist, directions):
    listed = read_chain_list(views / f"{top}.scan_chains.txt")
    stitched = read_stitch_list(args.stitch_list)
    graph = Graph(netlist, directions)
    chain_ports = sorted(int(bus_base(bit)[1]) for bit in netlist.ports if bus_base(bit)[0] == "scan_in")
    if sorted(listed) != chain_ports:
        report.fail("chains", f"the list holds chains {sorted(listed)}, the netlist has scan_in {chain_ports}")
    in_chains = {}
    for chain in chain_ports:
        try:
            elements, out_inverted = trace_chain(graph, chain)
        except Unreadable as error:
            report.fail("chains", str(error))
            continue
        for kind, instance, _ in elements:
            in_chains[instance] = in_chains.get(instance, 0) + 1
        entry = listed.get(chain)
        if entry is None:
            continue
        flops = sum(kind == "flop" for kind, _, _ in elements)
        lockups = len(elements) - flops
        if (entry["scan_in"], entry["scan_out"]) != (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            report.fail("chains", f"chain {chain} is listed from {entry['scan_in']} to {entry['scan_out']}")
        if (entry["flops"], entry["lockups"]) != (flops, lockups):
            report.fail("chains", f"chain {chain} is listed with {entry['flops']} flops and {entry['lockups']} lockups, "
                                  f"the netlist has {flops} and {lockups}")
        if entry["out_inverted"] != out_inverted:
            report.fail("chains", f"chain {chain}: scan_out inversion {entry['out_inverted']} listed, {out_inverted} traced")
        if [position for position, *_ in entry["elements"]] != list(range(1, len(entry["elements"]) + 1)):
            report.fail("chains", f"chain {chain}: positions are not 1 to {len(entry['elements'])} in order")
        listed_order = [(kind, instance, inverted) for _, kind, instance, _, inverted in entry["elements"]]
        if listed_order != elements:
            first = next((i for i, (a, b) in enumerate(zip(listed_order, elements)) if a != b), min(len(listed_order), len(elements)))
            in_list = listed_order[first] if first < len(listed_order) else "the end"
            traced = elements[first] if first < len(elements) else "the end"
            report.fail("chains", f"chain {chain} position {first + 1}: the list has {in_list}, the netlist {traced}")
        stitch_rows = stitched.get(chain, [])
        stitch_order = [(row["kind"], row["instance"], int(row["inverted"])) for row in stitch_rows if row["kind"] != "port"]
        stitch_roots = [row["clock_root"] for row in stitch_rows if row["kind"] != "port"]
        stitch_ends = [(row["instance"], int(row["inverted"])) for row in stitch_rows if row["kind"] == "port"]
        if (stitch_order != listed_order or stitch_roots != [root for _, _, _, root, _ in entry["elements"]]
                or stitch_ends != [(entry["scan_in"], 0), (entry["scan_out"], entry["out_inverted"])]):
            report.fail("chains", f"chain {chain} differs from the chain list of the scan stitching")

    # EVERY SCAN FLOP AND LOCKUP
    # Spare flops of the scan type stand in no chain until a metal fix uses them.
    spare_flops = [name for name, (cell, _) in netlist.instances.items()
                   if cell.startswith("SDFH") and name.startswith("spare_")]
    scan_flops = [name for name, (cell, _) in netlist.instances.items()
                  if cell.startswith("SDFH") and not name.startswith("spare_")]
    lockups = [name for name, (cell, _) in netlist.instances.items() if cell.startswith("DLL")]
    astray = [name for name in scan_flops + lockups if in_chains.get(name, 0) != 1]
    if astray:
        report.fail("chains", f"{len(astray)} scan flops and lockups are not in exactly one chain, such as {astray[0]}")
    chained_spares = [name for name in spare_flops if in_chains.get(name, 0)]
    if chained_spares:
        report.fail("chains", f"{len(chained_spares)} spare flops stand in a chain, such as {chained_spares[0]}")
    unshifted = []
    for name in scan_flops:
        source, inversions = graph.source(graph.input_net(name, "SE"))
        if source != ("port", "scan_en") or inversions % 2:
            unshifted.append(name)
    if unshifted:
        report.fail("chains", f"{len(unshifted)} scan flops do not take SE from scan_en, such as {unshifted[0]}")
    lengths = [sum(kind == "flop" for _, kind, *_ in entry["elements"]) for entry in listed.values()]
    report.note("chains", f"{len(listed)} chains of {min(lengths)} to {max(lengths)} flops and "
                          f"{sum(entry['lockups'] for entry in listed.values())} lockups listed, traced in the netlist "
                          f"from scan_out to scan_in; {len(scan_flops)} scan flops, {len(lockups)} latches "
                          f"and {len(spare_flops)} spare flops in no chain in the netlist")


# PORT BUDGETS
# Port delays count from the clock at a reference register (at_mean_arrival).
# The model's arcs count from its clock pin, and the latency file beside the
# model gives the reference register's arrival after an ideal edge there.
# The arcs are read at that ideal clock edge, with data slews of 0 and
# --slew, and the worse of the two counts.

def read_latency(path):
    latency = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["clock", "pin", "early", "late"]:
        raise Unreadable(f"{path} has not the columns clock, pin, early, late")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise Unreadable(f"{path}:{number}: {len(fields)} fields")
        latency[fields[1]] = (fields[0], float(fields[2]), float(fields[3]))
    return latency


def check_corners(report, mode, slow_name, slow, fast_name, fast):
    # A fast model written with the slow libraries loaded keeps slow delays.
    compared = 0
    slower = []
    for pin, arcs in sorted(slow.arcs.items()):
        for arc in arcs:
            if arc["type"] not in ("rising_edge", "falling_edge", "max_clock_tree_path"):
                continue
            key = (arc["type"], arc["related"], arc["early"], arc["sense"])
            twins = [other for other in fast.arcs.get(pin, [])
                     if (other["type"], other["related"], other["early"], other["sense"]) == key]
            if len(twins) != 1:
                report.fail(f"corners {mode}", f"{fast_name} has {len(twins)} arcs of type {arc['type']} on {pin}, "
                                               f"{slow_name} has one")
                continue
            for name, table in arc["tables"].items():
                point = {variable: index[0] for variable, index in zip(table.variables, table.indices)}
                if name.startswith("cell_") and twins[0]["tables"][name].at(**point) >= table.at(**point):
                    slower.append(f"{pin} {arc['type']} {name}")
            compared += 1
    if slower:
        report.fail(f"corners {mode}", f"{len(slower)} tables are not faster in {fast_name} than in {slow_name}, "
                                       f"such as {slower[0]}")
    report.note(f"corners {mode}", f"{compared} clock-to-output and clock tree arcs compared between "
                                   f"{slow_name} and {fast_name}")


def read_unread_inputs(path):
    with open(path, "rb") as stream:
        configuration = tomllib.load(stream)
    return {name for entry in configuration.get("allow", []) if entry.get("what") == "unread_input"
            for name in entry.get("names", [])}


def check_budgets(report, args, mode, corner, model, sdc, latency, unread):
    part = f"budget {mode} {corner}"
    slews = (0.0, args.slew)
    clock_of_port = {port: name for name, clock in sdc["clocks"].items() for port in clock["ports"]}
    trees = {(pin, arc["type"][:3]): arc for pin, arcs in model.arcs.items() for arc in arcs
             if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path") and arc["sense"] != "negative_unate"}
    early_derate, late_derate = sdc["derates"]
    margins = {}
    unbudgeted = []

    # The model holds its clock tree paths and delays without the derates and
    # its checks with them, so the mode's derates go on the delays.
    def tree(clock_port, side):
        if (clock_port, side) not in trees:
            raise Unreadable(f"no {side} clock tree path on {clock_port}")
        derate = late_derate if side == "max" else early_derate
        return derate * trees[(clock_port, side)]["tables"]["cell_rise"].at(input_net_transition=0.0)

    def arrival(clock, reference, side):
        if reference is None:
            return 0.0
        if reference not in latency:
            raise Unreadable(f"the latency file has no reference pin {reference}")
        listed_clock, early_arrival, late_arrival = latency[reference]
        if listed_clock != clock:
            raise Unreadable(f"the reference pin {reference} is listed on {listed_clock}, not {clock}")
        return late_arrival if side == "late" else early_arrival

    def table(arc, names, late, **point):
        values = [arc["tables"][name].at(**point) for name in names if name in arc["tables"]]
        if not values:
            raise Unreadable(f"an arc of type {arc['type']} has no table of {' '.join(names)}")
        return max(values) if late else min(values)

    def figures(clock):
        entry = sdc["clocks"][clock]
        return (entry["period"], entry["waveform"][0], entry["waveform"][1],
                sdc["uncertainty"].get((clock, "setup"), 0.0), sdc["uncertainty"].get((clock, "hold"), 0.0))

    def capture_edge(clock, launch, falling):
        period, rise, fall, _, _ = figures(clock)
        edge = fall if falling else rise
        return edge + period if edge <= launch else edge

    def add(category, text, values):
        margins.setdefault(category, []).append((min(values), f"{category}, {text}"))

    # REFERENCE REGISTERS
    for reference, (clock, early_arrival, late_arrival) in sorted(latency.items()):
        ports = sdc["clocks"].get(clock, {}).get("ports", [])
        if len(ports) != 1:
            report.fail(part, f"the reference pin {reference} is listed on {clock}, which no clock port drives")
            continue
        low, high = tree(ports[0], "min"), tree(ports[0], "max")
        if not low - 0.5 <= early_arrival <= late_arrival <= high + 0.5:
            report.fail(part, f"the reference pin {reference} arrives at {early_arrival:.1f} to {late_arrival:.1f}, "
                              f"outside the model's clock tree of {low:.1f} to {high:.1f}")

    for pin, arcs in sorted(model.arcs.items()):
        direction = model.pins.get(pin)
        for arc in arcs:
            kind = arc["type"]
            related = arc["related"]
            constraint = kind.startswith(("setup_", "hold_", "recovery_", "removal_"))

            # CLOCK PINS
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            if kind in ("minimum_period", "min_pulse_width"):
                clock = clock_of_port.get(pin)
                if clock is None:
                    continue
                period, rise, fall, _, _ = figures(clock)
                if kind == "minimum_period":
                    add("clock", f"{pin} minimum period",
                        [period - table(arc, ("rise_constraint", "fall_constraint"), True, related_pin_transition=0.0)])
                else:
                    for name, width in (("rise_constraint", fall - rise), ("fall_constraint", period - fall + rise)):
                        add("clock", f"{pin} pulse width", [width - arc["tables"][name].at(related_pin_transition=0.0)])

            # INPUTS
            elif constraint and direction == "input":
                check = "setup" if kind.startswith(("setup_", "recovery_")) else "hold"
                falling = kind.endswith("_falling")
                values = [table(arc, ("rise_constraint", "fall_constraint"), True,
                                related_pin_transition=0.0, constrained_pin_transition=slew) for slew in slews]
                clock = clock_of_port.get(related)
                delays = [(key, sides) for key, sides in sdc["inputs"].get(pin, {}).items() if key[0] == clock]
                for (clock, launch_fall), sides in delays:
                    period, rise, fall, setup_margin, hold_margin = figures(clock)
                    launch = fall if launch_fall else rise
                    capture = capture_edge(clock, launch, falling)
                    if check == "setup":
                        delay, reference = sides["max"]
                        start = launch + arrival(clock, reference, "late") + delay
                        add("input setup", f"{pin} against {related}",
                            [capture - setup_margin - start - value for value in values])
                    elif pin not in sdc["no_hold"]:
                        delay, reference = sides["min"]
                        start = launch + arrival(clock, reference, "early") + delay
                        add("input hold", f"{pin} against {related}",
                            [start - (capture - period) - hold_margin - value for value in values])
                if delays:
                    continue
                if pin in sdc["bounds"] and check == "setup":
                    bound, ignore_latency = sdc["bounds"][pin]
                    if not ignore_latency:
                        unbudgeted.append(f"{pin} ({kind} to {related}, a bound without -ignore_clock_latency)")
                        continue
                    # The setup arc counts the capture clock early, so the
                    # latest early clock of the tree bounds it.
                    latest_capture = early_derate * tree(related, "max") / late_derate
                    add("bounded input", f"{pin} against {related}",
                        [bound - latest_capture - value for value in values])
                elif pin not in sdc["bounds"] and pin not in sdc["no_hold"] and pin not in sdc["constants"]:
                    unbudgeted.append(f"{pin} ({kind} to {related})")

            # OUTPUTS
            elif kind in ("rising_edge", "falling_edge", "combinational") and direction == "output":
                late = not arc["early"]
                load = sdc["loads"].get(pin, 0.0)
                derate = late_derate if late else early_derate
                outputs = sdc["outputs"].get(pin, {})
                if kind != "combinational":
                    value = derate * table(arc, ("cell_rise", "cell_fall"), late, input_net_transition=0.0,
                                           total_output_net_capacitance=load)
                    clock = clock_of_port.get(related)
                    delays = [(key, sides) for key, sides in outputs.items() if key[0] == clock]
                    if not delays and pin not in sdc["constants"]:
                        unbudgeted.append(f"{pin} ({kind} from {related})")
                    for (clock, capture_fall), sides in delays:
                        period, rise, fall, setup_margin, hold_margin = figures(clock)
                        launch = fall if kind == "falling_edge" else rise
                        capture = capture_edge(clock, launch, capture_fall)
                        if late:
                            delay, reference = sides["max"]
                            required = capture + arrival(clock, reference, "early") - setup_margin - delay
                            add("output setup", f"{pin} from {related}", [required - launch - value])
                        else:
                            delay, reference = sides["min"]
                            required = capture - period + arrival(clock, reference, "late") + hold_margin - delay
                            add("output hold", f"{pin} from {related}", [launch + value - required])
                    continue
                values = [derate * table(arc, ("cell_rise", "cell_fall"), late, input_net_transition=slew,
                                         total_output_net_capacitance=load) for slew in slews]
                if related in sdc["bounds"]:
                    if late:
                        bound, _ = sdc["bounds"][related]
                        for _, sides in outputs.items():
                            add("through", f"{related} to {pin}", [bound - sides["max"][0] - value for value in values])
                        if not outputs:
                            unbudgeted.append(f"{related} to {pin} (no output delay)")
                    elif related not in sdc["no_hold"]:
                        unbudgeted.append(f"{related} to {pin} (early, bounded input)")
                    continue
                inputs = sdc["inputs"].get(related, {})
                pairs = [(in_key[0], in_sides, out_sides) for in_key, in_sides in inputs.items()
                         for out_key, out_sides in outputs.items() if in_key[0] == out_key[0]]
                if not pairs:
                    unbudgeted.append(f"{related} to {pin} (combinational)")
                for clock, in_sides, out_sides in pairs:
                    period, _, _, setup_margin, hold_margin = figures(clock)
                    if late:
                        start = arrival(clock, in_sides["max"][1], "late") + in_sides["max"][0]
                        required = period + arrival(clock, out_sides["max"][1], "early") - setup_margin - out_sides["max"][0]
                        add("through", f"{related} to {pin}", [required - start - value for value in values])
                    else:
                        start = arrival(clock, in_sides["min"][1], "early") + in_sides["min"][0]
                        required = arrival(clock, out_sides["min"][1], "late") + hold_margin - out_sides["min"][0]
                        add("through hold", f"{related} to {pin}", [start + value - required for value in values])
            elif not constraint and kind not in ("rising_edge", "falling_edge", "combinational"):
                raise Unreadable(f"arc type {kind} on {pin} is not read by this check")

    # PORTS WITHOUT ARCS
    # Only the inputs that the design leaves unread may have a delay and no arc.
    for port in sorted(set(sdc["inputs"]) - set(sdc["constants"]) - unread):
        if not any(arc["type"].startswith(("setup_", "hold_", "recovery_", "removal_")) for arc in model.arcs.get(port, [])):
            report.fail(part, f"{port} has an input delay and no arc in the model")
    for port in sorted(set(sdc["outputs"]) - set(sdc["constants"])):
        if not any(arc["type"] in ("rising_edge", "falling_edge", "combinational") for arc in model.arcs.get(port, [])):
            report.fail(part, f"{port} has an output delay and no arc in the model")
    for item in unbudgeted:
        report.fail(part, f"no budget in the mode's SDC for the arc {item}")
    everything = sorted(entry for entries in margins.values() for entry in entries)
    failing = [entry for entry in everything if entry[0] < 0]
    for margin, text in failing[:10]:
        report.fail(part, f"{text} misses its budget by {-margin:.1f} ps")
    if len(failing) > 10:
        report.fail(part, f"{len(failing) - 10} more arcs miss their budgets")
    if not everything:
        report.fail(part, "no arc compared")
        return
    least = ", ".join(f"{min(entries)[0]:.1f} ({min(entries)[1]})" for category, entries in sorted(margins.items()))
    report.note(part, f"{len(everything)} arcs, {len(failing)} over budget, {len(unread & set(sdc['inputs']))} unread "
                      f"inputs without arcs; least margin in ps: {least}")


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off views to each other and to the flow's files.")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--flow-netlist", required=True)
    parser.add_argument("--flow-def", required=True)
    parser.add_argument("--stitch-list", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--signoff-config", required=True, help="for the inputs that the design leaves unread")
    parser.add_argument("--supply-layers", nargs="+", default=["M8", "M9"])
    parser.add_argument("--blocked-layers", nargs="+", default=[f"M{layer}" for layer in range(1, 8)])
    parser.add_argument("--slew", type=float, default=20.0, help="data slew in ps, besides 0, at which the arcs are read")
    args = parser.parse_args()
    report = Report()
    views = args.views
    top = args.top

    def part(name, function, *arguments):
        try:
            return function(*arguments)
        except Unreadable as error:
            report.fail(name, f"cannot run: {error}")
        except Exception as error:
            report.fail(name, f"cannot run: {type(error).__name__} {error}")
        return None

    inputs = part("inputs", check_inputs, report, views) or {}
    unread = part("budgets", read_unread_inputs, args.signoff_config)
    if unread is None:
        unread = set()
    netlist = part("netlist", read_verilog, views / f"{top}.v", top)
    power_netlist = part("netlist", read_verilog, views / f"{top}.pg.v", top)
    directions = part("netlist", read_cell_directions, args.cell_lef)
    models = {}
    sdcs = {}
    for mode in args.modes:
        sdcs[mode] = part(f"sdc {mode}", read_sdc, views / f"{top}.{mode}.sdc")
        for corner in args.corners:
            name = f"{top}.{mode}.{corner}.lib"
            models[name] = part(f"model {mode} {corner}", Model, views / name, top)
    part("gds", check_gds, report, views, top, inputs)
    if netlist and power_netlist and directions:
        part("netlist", check_netlists, report, args, netlist, power_netlist)
        part("spef", check_parasitics, report, views, top, netlist)
        part("chains", check_chains, report, args, views, top, netlist, directions)
        if all(models.values()):
            part("pins", check_pins, report, args, views, top, netlist, power_netlist, models)
        else:
            report.fail("pins", "cannot run: a timing model is missing or unreadable")
        for mode, sdc in sdcs.items():
            if sdc:
                unknown = sdc["ports"] - set(netlist.ports)
                if unknown:
                    report.fail(f"sdc {mode}", f"ports that the netlist does not have: {' '.join(sorted(unknown)[:5])}")
    else:
        report.fail("netlist", "cannot run the netlist, parasitics, chain and pin checks")

    for mode in args.modes:
        names = [f"{top}.{mode}.{corner}.lib" for corner in args.corners]
        if all(models.get(name) for name in names):
            part(f"corners {mode}", check_corners, report, mode, names[0], models[names[0]], names[1], models[names[1]])
        sdc = sdcs.get(mode)
        for corner in args.corners:
            model = models.get(f"{top}.{mode}.{corner}.lib")
            latency = part(f"budget {mode} {corner}", read_latency, views / f"{top}.{mode}.{corner}.latency.txt")
            if sdc and model and latency is not None:
                part(f"budget {mode} {corner}", check_budgets, report, args, mode, corner, model, sdc, latency, unread)
            else:
                report.fail(f"budget {mode} {corner}", "cannot run without the mode's SDC, model and latency file")

    for failure in report.failures[:60]:
        print(f"FAIL: {failure}")
    if len(report.failures) > 60:
        print(f"FAIL: {len(report.failures) - 60} more")
    print(f"check-views: {'FAIL' if report.failures else 'PASS'}, {len(report.failures)} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
