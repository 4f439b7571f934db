#!/usr/bin/env python3
"""Whether changed cones of earlier releases could be rebuilt from release 1.3's spare cells."""
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TIE_ROLES = {"tielo", "tiehi"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]|\S")


def fail(message):
    sys.exit(f"spare_adequacy: {message}")


# LIBERTY

def read_liberty(path):
    """Pins of each cell with direction and function, and whether the cell holds state."""
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S)
    cells = {}
    stack = []
    cell = pin = None
    pattern = r"(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{|\{|\}|(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;"
    for found in re.finditer(pattern, text):
        if found.group(1):
            kind, name = found.group(1), found.group(2).strip()
            stack.append(kind)
            if kind == "cell":
                cell = cells.setdefault(name, {"pins": {}, "state": False})
            elif kind == "pin" and cell is not None and stack.count("pin") == 1:
                pin = cell["pins"].setdefault(name, {})
            elif kind in ("ff", "latch", "statetable") and cell is not None:
                cell["state"] = True
        elif found.group(0) == "{":
            stack.append("")
        elif found.group(0) == "}":
            kind = stack.pop() if stack else fail(f"unbalanced braces in {path}")
            if kind == "cell":
                cell = None
            elif kind == "pin":
                pin = None
        elif pin is not None and stack and stack[-1] == "pin" and found.group(3) in ("direction", "function"):
            pin[found.group(3)] = found.group(4).strip()
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def liberty_expression(function, nets):
    """A Liberty function as a Verilog expression over the nets on the cell's pins."""
    words = re.findall(r"[A-Za-z_]\w*|[!*+^()'01]|\s+", function)
    if "".join(words) != function:
        fail(f"cannot read the function {function!r}")
    out = []
    for word in words:
        if word.isspace():
            continue
        if re.fullmatch(r"[A-Za-z_]\w*", word):
            if word not in nets:
                fail(f"function {function!r} names the unconnected pin {word}")
            out.append(nets[word])
        elif word in "01":
            out.append("1'b" + word)
        else:
            out.append({"!": "~", "*": " & ", "+": " | ", "^": " ^ ", "(": "(", ")": ")"}.get(word) or fail(
                f"cannot read the operator {word!r} in {function!r}"))
    return "".join(out)


# LEF

def read_lef(paths):
    """Size of each macro and the centre of each pin's shapes, in um."""
    macros = {}
    for path in paths:
        macro = pin = None
        in_port = False
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macro = macros.setdefault(name, {"size": None, "pins": {}, "directions": {}})
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif words[0] == "DIRECTION" and pin:
                macro["directions"][pin] = words[1]
            elif words[0] == "PORT" and pin:
                in_port = True
            elif words[0] == "RECT" and pin and in_port:
                values = [float(value) for value in words[1:5]] if words[1] != "MASK" else \
                    [float(value) for value in words[3:7]]
                macro["pins"][pin].append(values)
            elif words[0] == "END" and len(words) == 1 and in_port:
                in_port = False
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and pin is None and words[1] == name:
                macro = None
    for name, macro in macros.items():
        for pin, rects in macro["pins"].items():
            if rects:
                macro["pins"][pin] = ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                                      (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)
            else:
                macro["pins"][pin] = None
    return macros


def placed_point(location, orient, size, point):
    """A point of a macro, placed at a DEF location (lower-left of the placed box) and orientation."""
    x, y = location
    width, height = size
    px, py = point
    moved = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
             "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px)}
    if orient not in moved:
        fail(f"unknown orientation {orient}")
    dx, dy = moved[orient]
    return x + dx, y + dy


# VERILOG

def unescape(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """A flat gate-level module: ports, cells with their pin nets (one bit a pin), assignments."""

    def __init__(self, path, top=None):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path
        self.name = None
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.assigns = []
        self.parse(top)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            fail(f"{self.path}: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def parse(self, top):
        while self.peek() is not None:
            if self.take() != "module":
                continue
            name = unescape(self.take())
            if top is not None and name != top:
                while self.take() != "endmodule":
                    pass
                continue
            self.name = name
            while self.take() != ";":
                pass
            while self.peek() != "endmodule":
                self.statement()
            self.take("endmodule")
            return
        fail(f"{self.path}: no module {top or ''}")

    def statement(self):
        word = self.take()
        if word in ("input", "output", "inout", "wire"):
            low = high = None
            if self.peek() == "[":
                self.take("[")
                high = int(self.take())
                self.take(":")
                low = int(self.take())
                self.take("]")
            while True:
                name = unescape(self.take())
                bits = [name] if high is None else \
                    [f"{name}[{index}]" for index in range(high, low - (1 if high >= low else -1), -1 if high >= low else 1)]
                if high is not None:
                    self.widths[name] = bits
                if word != "wire":
                    for bit in bits:
                        self.ports[bit] = word
                if self.take() == ";":
                    break
        elif word == "assign":
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                fail(f"{self.path}: an assignment of unequal widths")
            self.assigns.extend(zip(left, right))
        elif re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", word):
            master = word
            name = unescape(self.take())
            self.take("(")
            pins = {}
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                bits = self.expression() if self.peek() != ")" else []
                self.take(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            if name in self.cells:
                fail(f"{self.path}: two cells named {name}")
            self.cells[name] = (master, pins)
        else:
            fail(f"{self.path}: cannot read the statement that starts with {word!r}")

    def expression(self):
        """Bits of a net, a bit or part of a bus, a constant or a concatenation, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if re.fullmatch(r"\d+'[sS]?[bB][01]+", token):
            digits = token.split("'")[1].lstrip("sS")[1:]
            return [f"1'b{digit}" for digit in digits.rjust(int(token.split("'")[0]), "0")]
        if re.fullmatch(r"\d+'.*", token):
            fail(f"{self.path}: cannot read the constant {token}")
        name = unescape(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return self.widths.get(name, [name])


def pin_directions(netlist, macros, liberty):
    directions = {}
    for name, (master, pins) in netlist.cells.items():
        for pin in pins:
            base = pin.split("[")[0]
            direction = None
            if master in liberty and base in liberty[master]["pins"]:
                direction = liberty[master]["pins"][base].get("direction")
            if direction is None and master in macros:
                direction = macros[master]["directions"].get(pin) or macros[master]["directions"].get(base)
            if direction is None:
                fail(f"no direction of {master}/{pin}")
            directions[(name, pin)] = direction.lower()
    return directions


def net_endpoints(netlist, directions):
    """Driver and loads of every net: (cell, pin) pairs, with ('PIN', port) for the module's ports."""
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            direction = directions[(name, pin)]
            if direction == "output":
                drivers[net].append((name, pin))
            elif direction == "input":
                loads[net].append((name, pin))
            else:
                fail(f"{name}/{pin} is {direction}")
    for port, direction in netlist.ports.items():
        (drivers if direction == "input" else loads)[port].append(("PIN", port))
    return drivers, loads


# CONE EXTRACTION

def port_name(net, taken):
    base = re.sub(r"\W", "_", net).strip("_") or "net"
    if base[0].isdigit():
        base = "n" + base
    name, index = base, 1
    while name in taken:
        name, index = f"{base}_{index}", index + 1
    taken.add(name)
    return name


def select_cells(netlist, directions, listed, select, serving):
    cone = {name for name in listed if re.fullmatch(select, name)}
    if not cone:
        fail(f"no cell of the list matches {select}")
    missing = sorted(name for name in cone if name not in netlist.cells)
    if missing:
        fail(f"{len(missing)} cells of the cone are not in {netlist.path}, e.g. {missing[0]}")
    if not serving:
        return cone
    drivers, loads = net_endpoints(netlist, directions)
    candidates = sorted(name for name in listed if re.fullmatch(serving, name) and name not in cone)
    changed = True
    while changed:
        changed = False
        for name in candidates:
            if name in cone or name not in netlist.cells:
                continue
            pins = netlist.cells[name][1]
            inputs = [net for pin, net in pins.items() if directions[(name, pin)] == "input"]
            outputs = [net for pin, net in pins.items() if directions[(name, pin)] == "output"]
            fed = inputs and all(driver[0] in cone for net in inputs for driver in drivers[net])
            feeding = outputs and all(load[0] in cone for net in outputs for load in loads[net])
            if fed or feeding:
                cone.add(name)
                changed = True
    return cone


def extract(args):
    liberty = read_liberty(args.liberty)
    macros = read_lef(args.lef)
    netlist = Netlist(args.netlist)
    directions = pin_directions(netlist, macros, liberty)
    listed = json.loads(Path(args.cones).read_text())[args.key]
    cone = select_cells(netlist, directions, listed, args.select, args.serving)
    drivers, loads = net_endpoints(netlist, directions)

    # BOUNDARY
    nets = set()
    for name in cone:
        nets.update(net for net in netlist.cells[name][1].values() if not net.startswith("1'b"))
    inputs, outputs, internal = [], [], []
    for net in sorted(nets):
        outside_driver = [driver for driver in drivers[net] if driver[0] not in cone]
        outside_loads = [load for load in loads[net] if load[0] not in cone]
        if len(drivers[net]) != 1:
            fail(f"net {net} has {len(drivers[net])} drivers")
        if outside_driver:
            inputs.append((net, outside_driver))
        elif outside_loads:
            outputs.append((net, outside_loads))
        else:
            internal.append(net)
    if not inputs or not outputs:
        fail(f"the cone of {len(cone)} cells has {len(inputs)} inputs and {len(outputs)} outputs")

    taken = set()
    names = {}
    for net, _ in inputs + outputs:
        names[net] = port_name(net, taken)
    for net in internal:
        names[net] = port_name("w_" + net, taken)

    def wire(net):
        return names.get(net, net)

    # CELL VIEW AND LOGIC VIEW
    module = args.module
    port_list = [names[net] for net, _ in inputs] + [names[net] for net, _ in outputs]
    head = [f"module {module} ({', '.join(port_list)});"]
    head += [f"  input {names[net]};" for net, _ in inputs]
    head += [f"  output {names[net]};" for net, _ in outputs]
    head += [f"  wire {names[net]};" for net in internal]
    cells_view, logic_view = list(head), list(head)
    instances = {}
    for name in sorted(cone):
        master, pins = netlist.cells[name]
        connections = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(pins.items()))
        instance = port_name(name, taken)
        instances[instance] = name
        cells_view.append(f"  {master} {instance} ({connections});")
        if master not in liberty or liberty[master]["state"]:
            fail(f"{name} ({master}) is not a combinational cell of {args.liberty}")
        by_pin = {pin: wire(net) for pin, net in pins.items()}
        for pin, data in sorted(liberty[master]["pins"].items()):
            if data.get("direction") == "output" and pin in pins:
                if "function" not in data:
                    fail(f"{master}/{pin} has no function")
                logic_view.append(f"  assign {wire(pins[pin])} = {liberty_expression(data['function'], by_pin)};")
    cells_view.append("endmodule")
    logic_view.append("endmodule")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{module}.v").write_text("\n".join(cells_view) + "\n")
    (out / f"{module}_logic.v").write_text("\n".join(logic_view) + "\n")
    ports = {"module": module, "netlist": str(args.netlist),
             "cells": {name: netlist.cells[name][0] for name in sorted(cone)},
             "cells_view": f"{module}.v", "instances": instances,
             "inputs": {names[net]: {"net": net, "pins": [list(pin) for pin in pins]} for net, pins in inputs},
             "outputs": {names[net]: {"net": net, "pins": [list(pin) for pin in pins]} for net, pins in outputs}}
    (out / f"{module}_ports.json").write_text(json.dumps(ports, indent=1) + "\n")
    counts = Counter(ports["cells"].values())
    print(f"spare_adequacy: {module}: {len(cone)} cells, {len(inputs)} inputs, {len(outputs)} outputs, "
          f"{len(internal)} inner nets; " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))


# SPARE MASTERS

def spare_masters(plan_path, liberty):
    plan = json.loads(Path(plan_path).read_text())
    masters = []
    for master in sorted(plan["summary"]["by_master"]):
        cell = liberty.get(master) or fail(f"{master} of the plan is not in the library")
        inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
        if not cell["state"] and inputs:
            masters.append(master)
    if not masters:
        fail(f"no combinational spare master in {plan_path}")
    return masters


def masters(args):
    liberty = read_liberty(args.liberty)
    allowed = spare_masters(args.plan, liberty)
    print("\n".join(sorted(set(liberty) - set(allowed)) if args.others else allowed))


# LAYOUT

def read_def(path, wanted, prefix):
    """Placement of the wanted components and of those under the prefix, the places of the wanted
    ports, and the components under the prefix that sit on a net other than one of their own."""
    units = None
    components, pins = {}, {}
    used = set()
    rows, blockages = [], []
    section = None
    statement = []
    net = None
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif re.match(r"(COMPONENTS|PINS|NETS|BLOCKAGES) ", line):
                    section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                statement = []
                continue
            if section == "BLOCKAGES":
                found = re.search(r"PLACEMENT .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    blockages.append(tuple(int(value) for value in found.groups()))
                continue
            if section == "NETS":
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                if "( " + prefix in line and not net.startswith(prefix):
                    used.update(name.replace("\\", "") for name in re.findall(r"\( (" + re.escape(prefix) + r"\S+) ", line))
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            if section == "COMPONENTS" and (name in wanted or name.startswith(prefix)):
                found = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if not found:
                    fail(f"{path}: {name} is not placed")
                components[name] = (words[2], int(found.group(1)), int(found.group(2)), found.group(3))
            elif section == "PINS" and name in wanted:
                found = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
                if found:
                    pins[name] = (int(found.group(1)), int(found.group(2)))
    if units is None or not components or not rows:
        fail(f"{path}: no units, components or rows read")
    return units, components, pins, used, free_rows(rows, blockages, units)


def free_rows(rows, blockages, units):
    """Row areas outside the placement blockages, in microns."""
    levels = sorted({y for _, y, _, _ in rows})
    height = min((upper - lower for lower, upper in zip(levels, levels[1:])), default=0)
    if height <= 0:
        fail("the rows give no row height")
    areas = []
    for x, y, count, step in rows:
        spans = [(x, x + count * step)]
        for bx0, by0, bx1, by1 in blockages:
            if by0 >= y + height or by1 <= y:
                continue
            spans = [piece for x0, x1 in spans
                     for piece in ((x0, min(x1, bx0)), (max(x0, bx1), x1)) if piece[1] > piece[0]]
        areas.extend((x0 / units, y / units, x1 / units, (y + height) / units) for x0, x1 in spans)
    return areas


def floor_distance(areas, point):
    """Distance from a point to the nearest place where a cell can stand."""
    return min(math.hypot(max(x0 - point[0], 0.0, point[0] - x1), max(y0 - point[1], 0.0, point[1] - y1))
               for x0, y0, x1, y1 in areas)


class Places:
    def __init__(self, def_path, macros, wanted, prefix):
        self.macros = macros
        self.units, self.components, self.ports, self.used, self.rows = read_def(def_path, wanted, prefix)
        self.path = def_path

    def pin(self, instance, pin):
        if instance == "PIN":
            if pin not in self.ports:
                fail(f"{self.path}: no place of the port {pin}")
            return tuple(value / self.units for value in self.ports[pin])
        if instance not in self.components:
            fail(f"{self.path}: no component {instance}")
        master, x, y, orient = self.components[instance]
        macro = self.macros.get(master) or fail(f"no LEF of {master}")
        point = macro["pins"].get(pin)
        if point is None:
            fail(f"no shape of {master}/{pin} in the LEF")
        return placed_point((x / self.units, y / self.units), orient, macro["size"], point)


# SPARE LISTS

def plan_spares(path):
    plan = json.loads(Path(path).read_text())
    spares = []
    for cluster in plan["clusters"]:
        for spare in cluster["spares"]:
            spares.append({"name": spare["name"], "master": spare["master"], "cluster": cluster["name"],
                           "role": spare["role"], "centre": tuple(cluster["centre_um"])})
    return spares


def list_spares(path, macros, places):
    spares = []
    seen = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 7:
            fail(f"{path}:{number}: expected NAME MASTER CLUSTER ROLE X_UM Y_UM ORIENT")
        name, master, cluster, role, x, y, orient = words
        if name in seen:
            fail(f"{path}:{number}: {name} is listed twice")
        seen.add(name)
        if role in TIE_ROLES:
            continue
        macro = macros.get(master) or fail(f"{path}:{number}: no LEF of {master}")
        if not re.fullmatch(r"-?\d+(\.\d*)?", x) or not re.fullmatch(r"-?\d+(\.\d*)?", y):
            fail(f"{path}:{number}: cannot read the place {x} {y}")
        x, y = float(x), float(y)
        centre = placed_point((x, y), orient, macro["size"], (macro["size"][0] / 2, macro["size"][1] / 2))
        placed = places.components.get(name)
        if placed is None:
            fail(f"{path}:{number}: {name} is not in {places.path}")
        if placed[0] != master or abs(placed[1] / places.units - x) > 0.001 or \
                abs(placed[2] / places.units - y) > 0.001 or placed[3] != orient:
            fail(f"{path}:{number}: {name} differs from {places.path} ({placed[0]} at "
                 f"{placed[1] / places.units} {placed[2] / places.units} {placed[3]})")
        spares.append({"name": name, "master": master, "cluster": cluster, "role": role, "centre": centre})
    if not spares:
        fail(f"no spares in {path}")
    return spares


# BINDING

class Cone:
    """A mapped cone with the places of the outside pins on its ports."""

    def __init__(self, ports_path, mapped_path, liberty, places):
        self.ports = json.loads(Path(ports_path).read_text())
        self.name = self.ports["module"]
        netlist = Netlist(mapped_path, self.name)
        declared = set(self.ports["inputs"]) | set(self.ports["outputs"])
        if set(netlist.ports) != declared:
            fail(f"{mapped_path}: its ports differ from those of {ports_path}")

        # NETS THROUGH ASSIGNMENTS
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in netlist.assigns:
            if right.startswith("1'b") or left.startswith("1'b"):
                fail(f"{mapped_path}: the constant on {left} would need a tie cell")
            a, b = root(left), root(right)
            if a != b:
                parent[max(a, b)] = min(a, b)

        self.cells = {}
        driver = {}
        readers = defaultdict(list)
        for name, (master, pins) in sorted(netlist.cells.items()):
            cell = liberty.get(master) or fail(f"{mapped_path}: {master} is not in the library")
            if cell["state"]:
                fail(f"{mapped_path}: {name} ({master}) holds state")
            inputs, outputs = [], []
            for pin, net in sorted(pins.items()):
                direction = cell["pins"].get(pin, {}).get("direction")
                if net.startswith("1'b"):
                    fail(f"{mapped_path}: {name}/{pin} is tied to {net}")
                if direction == "input":
                    inputs.append((pin, root(net)))
                    readers[root(net)].append(name)
                elif direction == "output":
                    outputs.append((pin, root(net)))
                    if root(net) in driver:
                        fail(f"{mapped_path}: two drivers on {net}")
                    driver[root(net)] = name
                else:
                    fail(f"{mapped_path}: {master}/{pin} has no direction")
            self.cells[name] = {"master": master, "inputs": inputs, "outputs": outputs}

        # OUTSIDE PINS
        self.outside = defaultdict(list)
        self.input_nets = set()
        for port, data in self.ports["inputs"].items():
            self.input_nets.add(root(port))
            self.outside[root(port)].extend(places.pin(*pin) for pin in data["pins"])
        self.wired = []
        for port, data in self.ports["outputs"].items():
            net = root(port)
            if net in self.input_nets:
                self.wired.append(port)
                continue
            if net not in driver:
                fail(f"{mapped_path}: the output {port} has no driver")
            self.outside[net].extend(places.pin(*pin) for pin in data["pins"])

        # CONNECTIONS
        # Each pin of a cell counts its other end once: the driver of an input, every load of the output.
        self.connections = {}
        for name, cell in self.cells.items():
            ends = []
            for _, net in cell["inputs"]:
                if net in self.input_nets:
                    ends.extend(("pin", point) for point in self.outside[net])
                elif net in driver:
                    ends.append(("cell", driver[net]))
                else:
                    fail(f"{mapped_path}: {name} reads the undriven net {net}")
            for _, net in cell["outputs"]:
                ends.extend(("pin", point) for point in self.outside.get(net, []) if net not in self.input_nets)
                ends.extend(("cell", reader) for reader in readers[net])
            self.connections[name] = ends

        # TOPOLOGICAL ORDER
        level = {}

        def depth(name, trail=()):
            if name in level:
                return level[name]
            if name in trail:
                fail(f"{mapped_path}: a loop through {name}")
            feeds = [driver[net] for _, net in self.cells[name]["inputs"] if net in driver]
            level[name] = 1 + max((depth(feed, trail + (name,)) for feed in feeds), default=0)
            return level[name]

        self.order = sorted(self.cells, key=lambda name: (depth(name), name))
        points = [point for values in self.outside.values() for point in values]
        self.centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def target(cone, name, current, previous):
    points = []
    for kind, end in cone.connections[name]:
        if kind == "pin":
            points.append(end)
        elif end in current:
            points.append(current[end]["centre"])
        elif end in previous:
            points.append(previous[end]["centre"])
    return mean(points) if points else None


def bind(cones, spares, passes):
    """Greedy binding, cone by cone from one pool: each cell in topological order takes the free spare
    of its master nearest the mean of its connections. Later passes start again with the places of the
    pass before for cells not yet bound, so that loads count too."""
    results = {}
    taken = set()
    for cone in cones:
        previous = {}
        for _ in range(passes):
            current = {}
            used = set(taken)
            for name in cone.order:
                master = cone.cells[name]["master"]
                point = target(cone, name, current, previous)
                if point is None:
                    continue
                best = None
                for spare in spares:
                    if spare["master"] != master or spare["name"] in used:
                        continue
                    key = (math.hypot(spare["centre"][0] - point[0], spare["centre"][1] - point[1]), spare["name"])
                    if best is None or key < best[0]:
                        best = (key, spare)
                if best is not None:
                    current[name] = best[1]
                    used.add(best[1]["name"])
            previous = current
        taken.update(spare["name"] for spare in previous.values())
        results[cone.name] = previous
    return results


# ORIGINAL CELLS
# The same distance for the cone's own cells where the layout places them, as a yardstick.

def original_distances(ports_path, ports, liberty, macros, places):
    netlist = Netlist(Path(ports_path).parent / ports["cells_view"], ports["module"])
    centres = {}
    for instance, name in ports["instances"].items():
        if name in places.components:
            master, x, y, orient = places.components[name]
            size = (macros.get(master) or fail(f"no LEF of {master}"))["size"]
            centres[instance] = placed_point((x / places.units, y / places.units), orient, size,
                                             (size[0] / 2, size[1] / 2))
    ends = defaultdict(list)
    for port, data in list(ports["inputs"].items()) + list(ports["outputs"].items()):
        ends[port].extend(places.pin(*pin) for pin in data["pins"])
    drivers, readers = {}, defaultdict(list)
    for instance, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if liberty[master]["pins"][pin].get("direction") == "output":
                drivers[net] = instance
            else:
                readers[net].append(instance)
    distances = {}
    for instance, (master, pins) in netlist.cells.items():
        if instance not in centres:
            continue
        points = []
        for pin, net in pins.items():
            if liberty[master]["pins"][pin].get("direction") == "output":
                points.extend(ends.get(net, []))
                points.extend(centres[reader] for reader in readers[net] if reader in centres)
            elif net in ports["inputs"]:
                points.extend(ends[net])
            elif drivers.get(net) in centres:
                points.append(centres[drivers[net]])
        if points:
            centre = mean(points)
            distances[ports["instances"][instance]] = round(
                math.hypot(centres[instance][0] - centre[0], centres[instance][1] - centre[1]), 1)
    return distances


# REPORT

def report(args):
    liberty = read_liberty(args.liberty)
    macros = read_lef(args.lef)
    allowed = set(Path(args.masters).read_text().split())
    if not allowed:
        fail(f"no masters in {args.masters}")
    wanted = set()
    for ports_path, _ in args.cone:
        data = json.loads(Path(ports_path).read_text())
        for group in ("inputs", "outputs"):
            for port in data[group].values():
                wanted.update(pin[1] if pin[0] == "PIN" else pin[0] for pin in port["pins"])
        wanted.update(data["cells"])
    places = Places(args.def_file, macros, wanted, "spare_")
    if args.spares:
        all_spares = list_spares(args.spares, macros, places)
        busy = sorted(spare["name"] for spare in all_spares if spare["name"] in places.used)
        spares = [spare for spare in all_spares if spare["name"] not in places.used]
        mode = "layout"
    else:
        spares = all_spares = plan_spares(args.plan)
        busy = []
        mode = "plan"
    cones = [Cone(ports_path, mapped_path, liberty, places) for ports_path, mapped_path in args.cone]
    for cone in cones:
        strange = sorted({cell["master"] for cell in cone.cells.values()} - allowed)
        if strange:
            fail(f"{cone.name}: the mapped cone uses {', '.join(strange)}, which are no spare masters")
    results = bind(cones, spares, args.passes)

    summary = {"mode": mode, "spare_list": str(args.spares or args.plan), "layout": str(args.def_file),
               "limit_um": args.limit_um, "passes": args.passes, "spare_masters": sorted(allowed),
               "free_spares": dict(sorted(Counter(spare["master"] for spare in spares).items())),
               "spares_in_use": busy,
               "distance": "from the bound spare's centre to the mean of the places of its connections "
                           "(each input's driver and each load of its output, outside pins and other bound spares); "
                           "the limit applies to the distance less that from the mean to the nearest row outside "
                           "the placement blockages, where the mean lies over a macro or a corridor",
               "cones": []}
    passed = True
    lines = [f"Spare adequacy ({mode} mode): {len(spares)} free spares from {summary['spare_list']}"
             + (f" ({len(busy)} more already in use)" if busy else "") + f", outside pins from {args.def_file}",
             f"Distance: from a bound spare's centre to the mean of its connections' places; the limit of {args.limit_um:g} um "
             f"applies beyond the nearest row where that mean lies over a macro or a corridor. "
             f"Column near: free spares within the limit of the cone's outside pins' centre.", ""]
    for cone, (ports_path, _) in zip(cones, args.cone):
        binding = results[cone.name]
        cells = []
        for name in cone.order:
            spare = binding.get(name)
            point = target(cone, name, binding, {})
            entry = {"cell": name, "master": cone.cells[name]["master"],
                     "connections_um": [round(value, 2) for value in point]}
            if spare is not None:
                distance = math.hypot(spare["centre"][0] - point[0], spare["centre"][1] - point[1])
                floor = floor_distance(places.rows, point)
                entry.update({"spare": spare["name"], "cluster": spare["cluster"],
                              "spare_um": [round(value, 2) for value in spare["centre"]],
                              "distance_um": round(distance, 1), "floor_um": round(floor, 1),
                              "beyond_um": round(distance - floor, 1)})
            cells.append(entry)
        unbound = [cell for cell in cells if "spare" not in cell]
        over = [cell for cell in cells if cell.get("beyond_um", 0.0) > args.limit_um]

        # SHORTAGE
        # A failing cell ran short where a spare of its master lies within the limit but went to another
        # cell. Where none lies within the limit at all, more copies in the same clusters would not help.
        short = []
        for cell in unbound + over:
            point = cell["connections_um"]
            nearest = min((math.hypot(spare["centre"][0] - point[0], spare["centre"][1] - point[1])
                           for spare in all_spares if spare["master"] == cell["master"]), default=math.inf)
            short.append({"cell": cell["cell"], "master": cell["master"], "distance_um": cell.get("distance_um"),
                          "nearest_of_master_um": round(nearest, 1) if nearest < math.inf else None,
                          "cause": "taken" if nearest <= args.limit_um else "none within the limit"})

        clusters = defaultdict(Counter)
        for cell in cells:
            if "spare" in cell:
                clusters[cell["cluster"]][cell["master"]] += 1
        extracted = Counter(cone.ports["cells"].values())
        mapped = Counter(cell["master"] for cell in cells)
        nearby = Counter(spare["master"] for spare in spares
                         if math.hypot(spare["centre"][0] - cone.centre[0], spare["centre"][1] - cone.centre[1])
                         <= args.limit_um)
        worst = max((cell["distance_um"] for cell in cells if "spare" in cell), default=None)
        worst_beyond = max((cell["beyond_um"] for cell in cells if "spare" in cell), default=None)
        original = original_distances(ports_path, cone.ports, liberty, macros, places)
        original_worst = max(original.items(), key=lambda item: (item[1], item[0]), default=None)
        cone_passed = not unbound and not over
        passed = passed and cone_passed
        summary["cones"].append({
            "name": cone.name, "passed": cone_passed, "centre_um": [round(value, 1) for value in cone.centre],
            "extracted_by_master": dict(sorted(extracted.items())), "mapped_by_master": dict(sorted(mapped.items())),
            "extracted_cells": sum(extracted.values()), "mapped_cells": len(cells),
            "wired_outputs": cone.wired, "max_distance_um": worst, "max_beyond_row_um": worst_beyond,
            "clusters_used": {name: dict(sorted(counts.items())) for name, counts in sorted(clusters.items())},
            "free_spares_within_limit_of_centre": {master: nearby.get(master, 0) for master in sorted(mapped)},
            "unbound": [cell["cell"] for cell in unbound], "over_limit": [cell["cell"] for cell in over],
            "short": short, "original_max_distance_um": original_worst[1] if original_worst else None,
            "original_distances_um": dict(sorted(original.items())), "cells": cells})

        # TEXT
        lines.append(f"{cone.name}: {'PASS' if cone_passed else 'FAIL'}, {len(cells)} spares for "
                     f"{sum(extracted.values())} cells, worst distance "
                     f"{'-' if worst is None else f'{worst:.1f} um'} "
                     f"({'-' if worst_beyond is None else f'{worst_beyond:.1f} um'} beyond the nearest row), "
                     f"{len(clusters)} clusters, "
                     f"outside pins centred at {cone.centre[0]:.1f} {cone.centre[1]:.1f} um")
        if original_worst:
            lines.append(f"  the cone's own {len(original)} placed cells: worst distance {original_worst[1]:.1f} um "
                         f"({original_worst[0]})")
        lines.append(f"  {'master':18s} {'extracted':>9s} {'mapped':>6s} {'near':>5s}")
        for master in sorted(set(extracted) | set(mapped)):
            near = str(nearby.get(master, 0)) if master in allowed else ""
            lines.append(f"  {master:18s} {extracted.get(master, 0):9d} {mapped.get(master, 0):6d} {near:>5s}")
        lines.append("  clusters: " + ", ".join(
            f"{name} ({', '.join(f'{count} {master[7:]}' for master, count in sorted(counts.items()))})"
            for name, counts in sorted(clusters.items())))
        if cone.wired:
            lines.append(f"  outputs wired straight from an input: {', '.join(cone.wired)}")
        for cell in cells:
            where = (f"{cell['spare']:28s} {cell['distance_um']:7.1f} um" +
                     (f" ({cell['floor_um']:.1f} um to the nearest row)" if cell["floor_um"] > 0 else "")
                     if "spare" in cell else "no free spare")
            flag = "  over the limit" if cell in over else ""
            lines.append(f"  {cell['cell']:14s} {cell['master']:16s} {where}{flag}")
        for item in short:
            nearest = item["nearest_of_master_um"]
            lines.append(f"  {item['cell']} ({item['master']}): " + (
                f"nearest spare of its master {nearest:.1f} um, {item['cause']}" if nearest is not None
                else "the list holds no spare of its master"))
        lines.append("")
    summary["passed"] = passed
    lines.append(f"SPARE ADEQUACY {'PASS' if passed else 'FAIL'}")
    Path(args.json).parent.mkdir(parents=True, exist_ok=True)
    Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")
    Path(args.text).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("masters", help="the combinational spare masters of a plan")
    command.add_argument("--plan", required=True)
    command.add_argument("--liberty", required=True)
    command.add_argument("--others", action="store_true", help="print the library's other cells instead")

    command = commands.add_parser("extract", help="a cone of a netlist as a module of cells and one of logic")
    command.add_argument("--netlist", required=True)
    command.add_argument("--cones", required=True, help="a cones.json of an ECO")
    command.add_argument("--key", default="added")
    command.add_argument("--select", default=".*", help="cells of the list in the cone")
    command.add_argument("--serving", help="further cells of the list, taken where the cone alone feeds or reads them")
    command.add_argument("--liberty", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--module", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("report", help="bind mapped cones to spares and report distances")
    command.add_argument("--cone", nargs=2, action="append", required=True, metavar=("PORTS_JSON", "MAPPED_V"))
    source = command.add_mutually_exclusive_group(required=True)
    source.add_argument("--spares", help="spares.txt of the layout that --def gives")
    source.add_argument("--plan", help="spare_plan.json, with every spare at its cluster's centre")
    command.add_argument("--masters", required=True, help="the spare masters that a mapped cone may use")
    command.add_argument("--def", dest="def_file", required=True, help="the layout that places the outside pins")
    command.add_argument("--liberty", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--limit-um", type=float, default=150.0)
    command.add_argument("--passes", type=int, default=3)
    command.add_argument("--json", required=True)
    command.add_argument("--text", required=True)

    args = parser.parse_args()
    if args.command == "masters":
        masters(args)
    elif args.command == "extract":
        extract(args)
    else:
        sys.exit(report(args))


if __name__ == "__main__":
    main()
