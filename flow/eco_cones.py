#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from scan_chains import TOKEN, net_name, read_liberty  # noqa: E402

DATA_PIN = "D"
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
FANOUT_BUFFER = "sg13g2_buf_1"
PREFIX = "eco_"


# NETLIST
def read_netlist(path, top):
    # Ports and instances of a flat netlist; a concatenation on a pin is split into its bits, MSB first.
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    ports, instances = {}, {}
    inside = False
    index = 0
    while index < len(tokens):
        word = tokens[index]
        end = tokens.index(";", index) if word != "endmodule" else index
        if word == "module":
            inside = tokens[index + 1].lstrip("\\") == top
        elif word == "endmodule":
            inside = False
        elif not inside or word in ("wire", "supply0", "supply1", "tri"):
            pass
        elif word == "assign":
            sys.exit(f"eco_cones: {path} has assign statements, which this script does not follow")
        elif word in ("input", "output", "inout"):
            statement = tokens[index + 1:end]
            width = None
            if statement and statement[0] == "[":
                width = sorted((int(statement[1]), int(statement[3])))
                statement = statement[5:]
            for name in statement:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                bits = [f"{name}[{bit}]" for bit in range(width[0], width[1] + 1)] if width else [name]
                for bit in bits:
                    ports[bit] = word
        else:
            name, position = net_name(tokens, index + 1)
            pins = {}
            while position < end:
                if tokens[position] == "." and tokens[position + 2] == "(":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        continue
                    if tokens[position] == "{":
                        nets = []
                        position += 1
                        while tokens[position] != "}":
                            if tokens[position] == ",":
                                position += 1
                                continue
                            net, position = net_name(tokens, position)
                            nets.append(net)
                        for bit, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{bit}]"] = net
                    else:
                        net, position = net_name(tokens, position)
                        pins[pin] = net
                position += 1
            instances[name] = (word, pins)
        index = end + 1
    return ports, instances


# NETLIST GRAPH

class Netlist:
    def __init__(self, path, top, library):
        self.ports, self.instances = read_netlist(path, top)
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in library:
                sys.exit(f"eco_cones: {path}: cell {cell} of {name} is in no library")
            directions = library[cell]["pins"]
            for pin, net in pins.items():
                direction = directions.get(pin, directions.get(re.sub(r"\[\d+\]$", "", pin)))
                if direction is None:
                    sys.exit(f"eco_cones: {path}: {cell} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"eco_cones: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))

    def boundary(self, name):
        # Registers, clock gates and macros end a cone; so do the ports.
        cell = self.instances[name][0]
        return self.library[cell]["state"] or not self.library[cell]["combinational"]

    def cone(self, register):
        # The combinational cells behind a register's data pin and the register or port pins they start from.
        cells, leaves = set(), set()
        start = self.instances[register][1].get(DATA_PIN)
        if start is None:
            sys.exit(f"eco_cones: register {register} has no data pin")
        todo = [start]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                sys.exit(f"eco_cones: net {net} in the cone of {register} has no driver")
            name, pin = self.driver[net]
            if name == "port" or self.boundary(name):
                leaves.add((name, pin, net))
                continue
            cells.add(name)
            cell, pins = self.instances[name]
            directions = self.library[cell]["pins"]
            todo.extend(net for pin, net in pins.items() if directions[pin] != "output")
        return cells, leaves

    def cone_from(self, start):
        # The combinational cells behind a net, buffers included.
        cells = set()
        todo = [start]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            name, pin = self.driver[net]
            if name == "port" or self.boundary(name):
                continue
            cells.add(name)
            cell, pins = self.instances[name]
            directions = self.library[cell]["pins"]
            todo.extend(net for pin, net in pins.items() if directions[pin] != "output")
        return cells

    def output_nets(self, name):
        cell, pins = self.instances[name]
        directions = self.library[cell]["pins"]
        return [net for pin, net in pins.items() if directions[pin] == "output"]


def read_macros(paths):
    # Pin directions of macros from their LEF, which is complete where their Liberty has buses.
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"pins": {}, "state": False, "combinational": False}
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                macros[macro]["pins"][pin] = words[1].lower()
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return macros


# CHANGED REGISTERS
def read_changed(path):
    names = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    if not names:
        sys.exit(f"eco_cones: {path} names no changed register")
    return names


# EDIT SCRIPT
def tcl_word(text):
    return "{" + text + "}"


# PLACED DESIGN
# Cones copied near their endpoints: the endpoints of each top-level instance get their own copy of
# their cones, without the synthesized netlist's buffers, and each signal that enters a copy is taken
# from the nearest net of the routed design's buffer tree for it, through a buffer of the copy's own
# where that net has no room for all its pins. A signal whose tree does not come near, or has no room,
# is brought by a strong buffer at the tree over a new net to a buffer of each copy. New nets that
# would still be long get a buffer at their driver.
CLOCK_GATE = re.compile(r"^sg13g2_(slgcp|lgcp)_\d+$")
GATE_ENABLE = "GATE"
NEAR_UM = 300
# Release 1.1's ECO (run r16): the router moved the wires of 6 untouched nets, each beside one of the 8
# new cells that the placer put among existing cells rather than into a hole.
PUSHED_PER_PLACED_CELL = 6 / 8
LONG_UM = 250
REPAIR_BUFFER = "sg13g2_buf_4"
HOLE_REACH_UM = 40
PLACE_ROUNDS = 12
FEED_CHUNK = 6
FEED_BUFFER = "sg13g2_buf_8"
LOCAL_BUFFER = "sg13g2_buf_2"


def read_placement(path):
    units = None
    places = {}
    inside = False
    with open(path) as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                found = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if found:
                    places[words[1].replace("\\", "")] = (words[2], int(found.group(2)), int(found.group(3)),
                                                          found.group(4))
    if units is None or not places:
        sys.exit(f"eco_cones: {path} has no units or no placed components")
    return units, places


def read_sizes(paths):
    # Sizes of cells and the first shape of each macro pin, in microns.
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 5 and words[0] == "RECT" and macro and pin and (macro, pin) not in pins:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                pins[(macro, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return sizes, pins


class Placement:
    def __init__(self, def_path, cell_lefs, macro_lefs):
        self.units, self.places = read_placement(def_path)
        self.sizes, self.pins = read_sizes(cell_lefs + macro_lefs)
        self.macros = set(read_sizes(macro_lefs)[0])

    def outside_macros(self, point, margin=3.0):
        # A place inside a macro moves to the nearest point beyond its edge.
        if not hasattr(self, "blocks"):
            self.blocks = []
            for master, x, y, orient in self.places.values():
                if master in self.macros:
                    width, height = self.sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    self.blocks.append((x / self.units, y / self.units, x / self.units + width, y / self.units + height))
        x, y = point
        for x0, y0, x1, y1 in self.blocks:
            if x0 - margin < x < x1 + margin and y0 - margin < y < y1 + margin:
                choices = [(x - x0 + margin, (x0 - margin, y)), (x1 + margin - x, (x1 + margin, y)),
                           (y - y0 + margin, (x, y0 - margin)), (y1 + margin - y, (x, y1 + margin))]
                return min(choices)[1]
        return point

    def point(self, name, pin=None):
        # A pin's place in microns: a macro's own pin shape, else the cell's centre.
        if name not in self.places:
            sys.exit(f"eco_cones: {name} is not placed")
        master, x, y, orient = self.places[name]
        x, y = x / self.units, y / self.units
        width, height = self.sizes[master]
        if pin is not None and (master, pin) in self.pins:
            px, py = self.pins[(master, pin)]
            px = width - px if orient in ("S", "FN") else px
            py = height - py if orient in ("S", "FS") else py
            return x + px, y + py
        return x + width / 2, y + height / 2


def plain(name):
    # New names keep to letters, digits and underscores, which every view writes alike.
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_endpoints(path, new, old):
    points = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line:
            continue
        name, pin = line.rsplit("/", 1) if "/" in line else (line, DATA_PIN)
        for netlist, label in ((new, "patched"), (old, "routed")):
            if name not in netlist.instances:
                sys.exit(f"eco_cones: {name} is not in the {label} netlist")
        if pin == "input":
            if not CLOCK_GATE.match(old.instances[name][0]):
                sys.exit(f"eco_cones: {name} is listed by its enable but is no clock gate")
            pin = GATE_ENABLE
        for netlist, label in ((new, "patched"), (old, "routed")):
            if pin not in netlist.instances[name][1]:
                sys.exit(f"eco_cones: {name}/{pin} is not connected in the {label} netlist")
        points.append((name, pin))
    if not points:
        sys.exit(f"eco_cones: {path} names no changed point")
    return points


def repeated(netlist, net):
    # The net that a chain of buffers repeats.
    while True:
        if net not in netlist.driver:
            sys.exit(f"eco_cones: net {net} has no driver")
        name, pin = netlist.driver[net]
        if name == "port" or not BUFFER.match(netlist.instances[name][0]):
            return net
        net = netlist.instances[name][1]["A"]


def logic_cone(netlist, net):
    cells, leaves = set(), set()
    todo = [repeated(netlist, net)]
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        name, pin = netlist.driver[net]
        if name == "port" or netlist.boundary(name):
            leaves.add(net)
            continue
        cells.add(name)
        cell, pins = netlist.instances[name]
        directions = netlist.library[cell]["pins"]
        todo.extend(repeated(netlist, other) for pin, other in pins.items() if directions[pin] != "output")
    return cells, leaves


def buffer_tree(netlist, root):
    # The nets that repeat a signal through buffers and pairs of inverters.
    nets = [(root, 0)]
    for net, inverted in nets:
        for name, pin in netlist.loads.get(net, []):
            if name == "port" or pin != "A":
                continue
            cell, pins = netlist.instances[name]
            if BUFFER.match(cell):
                nets.append((pins["X"], inverted))
            elif INVERTER.match(cell):
                nets.append((pins["Y"], 1 - inverted))
    return [net for net, inverted in nets if not inverted]


def placed_cones(options, new, old, library):
    prefix = options.prefix
    placement = Placement(options.placed, options.cell_lef, options.macro_lef)
    endpoints = read_endpoints(options.changed, new, old)
    endpoint_pins = set(endpoints)

    # GROUPS OF ENDPOINTS
    point_of = {endpoint: placement.point(*endpoint) for endpoint in endpoints}
    grouped = {}
    for endpoint in sorted(endpoints):
        grouped.setdefault(endpoint[0].split(".")[0], []).append(endpoint)
    groups = [grouped[key] for key in sorted(grouped)]
    targets = []
    for group in groups:
        targets.append((sum(point_of[e][0] for e in group) / len(group), sum(point_of[e][1] for e in group) / len(group)))

    # COPIES
    # needs[(group, leaf net)] lists the pins of the copy that take that signal.
    created = []
    created_nets = set()
    needs = {}
    endpoint_net = {}
    place_of = {}
    group_cells = []
    for index, group in enumerate(groups):
        tag = f"{prefix}g{index}_"
        cells, leaves = set(), set()
        for name, pin in group:
            more_cells, more_leaves = logic_cone(new, new.instances[name][1][pin])
            cells |= more_cells
            leaves |= more_leaves
        inner = {net for name in cells for net in new.output_nets(name)}
        group_cells.append(sorted(cells))
        for name in sorted(cells):
            cell, pins = new.instances[name]
            directions = library[cell]["pins"]
            connections = {}
            for pin, net in pins.items():
                if directions[pin] == "output":
                    connections[pin] = tag + plain(net)
                    created_nets.add(tag + plain(net))
                    continue
                source = repeated(new, net)
                if source in inner:
                    connections[pin] = tag + plain(source)
                else:
                    needs.setdefault((index, source), []).append((tag + plain(name), pin))
            created.append([tag + plain(name), cell, connections])
            place_of[tag + plain(name)] = targets[index]
        for name, pin in group:
            source = repeated(new, new.instances[name][1][pin])
            if source in inner:
                endpoint_net[(name, pin)] = tag + plain(source)
            else:
                needs.setdefault((index, source), []).append((name, pin))
    by_name = {entry[0]: entry for entry in created}
    if len(by_name) != len(created):
        sys.exit("eco_cones: two copied cells took the same new name")

    # A cell that drives an endpoint takes its signals near that endpoint.
    anchor_of = {}
    for (name, pin), net in endpoint_net.items():
        for cell_name in by_name:
            if net in by_name[cell_name][2].values() and library[by_name[cell_name][1]]["pins"].get(
                    next(p for p, n in by_name[cell_name][2].items() if n == net)) == "output":
                anchor_of[cell_name] = point_of[(name, pin)]
    split = {}
    for (index, source), pins in needs.items():
        for ref in pins:
            anchor = anchor_of.get(ref[0])
            split.setdefault((index, source, anchor), []).append(ref)
    needs = split

    def connect(pin_ref, net):
        name, pin = pin_ref
        if (name, pin) in endpoint_pins:
            endpoint_net[(name, pin)] = net
        else:
            by_name[name][2][pin] = net

    # TAPS
    # Room on a routed net counts its loads after the endpoints leave it; Liberty allows 8.
    freed = {}
    for name, pin in endpoints:
        net = old.instances[name][1][pin]
        freed[net] = freed.get(net, 0) + 1
    added_loads = {}

    def room(net):
        loads = len(old.loads.get(net, [])) - freed.get(net, 0) + added_loads.get(net, 0)
        return options.max_fanout - loads

    def net_points(net):
        points = []
        driver = old.driver[net]
        if driver[0] != "port":
            points.append(placement.point(*driver))
        for name, pin in old.loads.get(net, []):
            if name != "port":
                points.append(placement.point(name, pin))
        return points

    def nearest(nets, point, pins):
        best = None
        for net in nets:
            if room(net) < pins:
                continue
            points = net_points(net)
            if not points:
                continue
            here = min(points, key=lambda other: distance(other, point))
            if best is None or distance(here, point) < best[0]:
                best = (distance(here, point), net, here)
        return best

    trees = {}
    load_side = set()
    tap_at = {}
    pinned = {}
    taps = []
    far = {}
    buffers = []
    for (index, source, anchor), pins in sorted(needs.items(), key=lambda item: (item[0][0], item[0][1], item[0][2] or ())):
        name, pin = new.driver[source]
        if name == "port":
            sys.exit(f"eco_cones: a copy starts at port {pin}, which this script does not join")
        if name not in old.instances or pin not in old.instances[name][1]:
            sys.exit(f"eco_cones: a copy starts at {name}/{pin}, which the routed design lacks")
        if source not in trees:
            trees[source] = buffer_tree(old, old.instances[name][1][pin])
        target = anchor or targets[index]
        best = nearest(trees[source], target, len(pins))
        if best and best[0] <= NEAR_UM:
            for ref in pins:
                connect(ref, best[1])
                tap_at[ref] = best[2]
            added_loads[best[1]] = added_loads.get(best[1], 0) + len(pins)
            taps.append({"group": index, "signal": f"{name}/{pin}", "net": best[1], "pins": len(pins),
                         "distance_um": round(best[0], 1)})
            continue
        single = nearest(trees[source], target, 1)
        if single and single[0] <= NEAR_UM:
            buffer = f"{prefix}g{index}_tap_{len(buffers)}"
            output = buffer + "_out"
            buffers.append([buffer, LOCAL_BUFFER, {"A": single[1], "X": output}])
            created_nets.add(output)
            pinned[buffer] = single[2]
            tap_at[(buffer, "A")] = single[2]
            added_loads[single[1]] = added_loads.get(single[1], 0) + 1
            for ref in pins:
                connect(ref, output)
            taps.append({"group": index, "signal": f"{name}/{pin}", "net": single[1], "pins": 1,
                         "distance_um": round(single[0], 1), "buffer": buffer})
            continue
        far.setdefault(source, []).append((index, pins))

    # FEEDS
    # Groups far from a signal's tree take it from a strong buffer at the tree, over a new net, through
    # a buffer of their own; a feed serves at most FEED_CHUNK groups, taken from left to right.
    feeds = []
    for source, wanted in sorted(far.items()):
        name, pin = new.driver[source]
        wanted = sorted(wanted, key=lambda item: targets[item[0]])
        for start in range(0, len(wanted), FEED_CHUNK):
            chunk = wanted[start:start + FEED_CHUNK]
            centre = (sum(targets[index][0] for index, pins in chunk) / len(chunk),
                      sum(targets[index][1] for index, pins in chunk) / len(chunk))
            best = nearest(trees[source], centre, 1)
            if best is None:
                sys.exit(f"eco_cones: no net of {name}/{pin} has room for a feed")
            root = f"{prefix}feed_{len(feeds)}"
            trunk = root + "_out"
            buffers.append([root, FEED_BUFFER, {"A": best[1], "X": trunk}])
            created_nets.add(trunk)
            pinned[root] = best[2]
            tap_at[(root, "A")] = best[2]
            added_loads[best[1]] = added_loads.get(best[1], 0) + 1
            feeds.append({"signal": f"{name}/{pin}", "net": best[1], "buffer": root, "groups": []})
            for index, pins in chunk:
                if len(pins) > options.max_fanout:
                    sys.exit(f"eco_cones: group {index} takes {name}/{pin} on {len(pins)} pins")
                local = f"{prefix}g{index}_feed_{len(feeds) - 1}_{len(buffers)}"
                output = local + "_out"
                buffers.append([local, LOCAL_BUFFER, {"A": trunk, "X": output}])
                created_nets.add(output)
                place_of[local] = targets[index]
                load_side.add(local)
                for ref in pins:
                    connect(ref, output)
                feeds[-1]["groups"].append(index)

    # OLD CONES
    # A cell of an old cone goes once nothing that it drives is left: no load, no tap.
    candidates = set()
    for name, pin in endpoints:
        cells = old.cone_from(old.instances[name][1][pin])
        candidates |= cells
    removed = set()
    changed = True
    while changed:
        changed = False
        for name in sorted(candidates - removed):
            alive = False
            for net in old.output_nets(name):
                if added_loads.get(net):
                    alive = True
                for load in old.loads.get(net, []):
                    if load[0] not in removed and load not in endpoint_pins:
                        alive = True
            if not alive:
                removed.add(name)
                changed = True
    old_nets = set()
    for name in removed:
        old_nets.update(old.instances[name][1].values())
    old_nets.update(old.instances[name][1][pin] for name, pin in endpoints)

    everything = created + buffers
    if len({entry[0] for entry in everything}) != len(everything) or created_nets & set(old.driver) | created_nets & set(old.loads):
        sys.exit("eco_cones: a new name is taken twice or by the routed design")
    # START PLACES
    # A cell that drives an endpoint sits at it, and a buffer at a tree sits at its tap. Every other
    # new cell starts at the mean place of what drives its inputs and what its output drives.
    drivers, loads = {}, {}
    for name, cell, pins in everything:
        directions = library[cell]["pins"]
        for pin, net in pins.items():
            if directions[pin] == "output":
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))
    for endpoint, net in endpoint_net.items():
        if net in drivers:
            pinned.setdefault(drivers[net], point_of[endpoint])
    places = dict(place_of)
    places.update(pinned)
    for round_index in range(PLACE_ROUNDS):
        for name, cell, pins in everything:
            if name in pinned:
                continue
            directions = library[cell]["pins"]
            points = []
            for pin, net in pins.items():
                if directions[pin] == "output":
                    points += [places[load] for load, load_pin in loads.get(net, [])]
                    points += [point_of[endpoint] for endpoint, connected in endpoint_net.items() if connected == net]
                elif name in load_side:
                    continue
                elif net in drivers:
                    points.append(places[drivers[net]])
                else:
                    points.append(tap_at[(name, pin)])
            places[name] = placement.outside_macros(
                (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)))

    # LONG NEW NETS
    # From the start places, a new net that a copied cell drives over more than LONG_UM gets a buffer
    # beside that cell, which then drives the net's loads.
    repairs = []
    for net in sorted(created_nets):
        driver = drivers.get(net)
        if driver is None or driver in {entry[0] for entry in buffers}:
            continue
        points = [places[driver]] + [places[load] for load, pin in loads.get(net, [])]
        points += [point_of[endpoint] for endpoint, connected in endpoint_net.items() if connected == net]
        span = max(x for x, y in points) - min(x for x, y in points) + max(y for x, y in points) - min(y for x, y in points)
        if span <= LONG_UM:
            continue
        buffer = f"{prefix}repair_{len(repairs)}"
        output = buffer + "_out"
        for load, pin in loads.get(net, []):
            by_name[load][2][pin] = output if load in by_name else None
            for entry in buffers:
                if entry[0] == load:
                    entry[2][pin] = output
        for endpoint, connected in list(endpoint_net.items()):
            if connected == net:
                endpoint_net[endpoint] = output
        repairs.append([buffer, REPAIR_BUFFER, {"A": net, "X": output}])
        created_nets.add(output)
        places[buffer] = places[driver]
        pinned[buffer] = places[driver]
        print(f"eco_cones: {net} spans {span:.0f} um from {driver}; {buffer} drives its loads")
    everything += repairs
    buffers += repairs

    # HOLES OF THE OLD CONES
    # The sites of removed cells are the only free ones, since fill covers the rest. Each new cell, the
    # widest first, takes the nearest that fits within reach; the placer takes the others.
    units = placement.units
    holes = []
    for name in sorted(removed):
        master, x, y, orient = placement.places[name]
        width = placement.sizes[master][0]
        holes.append([y / units, x / units, x / units + width, orient])
    fixed = {}
    order = sorted(everything, key=lambda entry: (-placement.sizes[entry[1]][0], entry[0]))
    for name, cell, pins in order:
        width = placement.sizes[cell][0]
        px, py = places[name]
        best = None
        for index, (row, x0, x1, orient) in enumerate(holes):
            if x1 - x0 < width - 1e-6:
                continue
            x = min(max(px - width / 2, x0), x1 - width)
            cost = abs(x + width / 2 - px) + abs(row - py)
            if cost <= HOLE_REACH_UM and (best is None or cost < best[0]):
                best = (cost, index, x)
        if best is None:
            continue
        cost, index, x = best
        row, x0, x1, orient = holes.pop(index)
        fixed[name] = (x, row, orient)
        if x > x0 + 1e-6:
            holes.append([row, x0, x, orient])
        if x + width < x1 - 1e-6:
            holes.append([row, x + width, x1, orient])
    if options.places:
        lines = []
        for name, cell, pins in everything:
            if name in fixed:
                x, y, orient = fixed[name]
                lines.append(f"{name} hole {round(x * units)} {round(y * units)} {orient}\n")
            else:
                x, y = places[name]
                lines.append(f"{name} start {round(x * units)} {round(y * units)}\n")
        Path(options.places).write_text("".join(lines))

    # EDIT SCRIPT
    lines = ["# Edits of the routed design, written by flow/eco_cones.py.",
             "set block [ord::get_db_block]",
             "set db [ord::get_db]",
             "proc eco_net {name} {",
             "  set net [$::block findNet $name]",
             "  if {$net eq \"NULL\"} { error \"eco: no net $name\" }",
             "  return $net",
             "}",
             "proc eco_inst {name} {",
             "  set inst [$::block findInst $name]",
             "  if {$inst eq \"NULL\"} { error \"eco: no instance $name\" }",
             "  return $inst",
             "}",
             "",
             "# ENDPOINTS"]
    for name, pin in endpoints:
        lines.append(f"[[eco_inst {tcl_word(name)}] findITerm {pin}] disconnect")
    lines += ["", "# OLD CONES"]
    for name in sorted(removed):
        lines.append(f"odb::dbInst_destroy [eco_inst {tcl_word(name)}]")
    lines += ["", "# NETS LEFT WITHOUT PINS", "set ::eco_emptied {}"]
    for net in sorted(old_nets):
        lines.append(f"set net [$block findNet {tcl_word(net)}]")
        lines.append("if {$net ne \"NULL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} "
                     "{ lappend ::eco_emptied [$net getName]; odb::dbNet_destroy $net }")
    lines += ["", "# NEW CELLS", "set ::eco_added {}"]
    for net in sorted(created_nets):
        lines.append(f"odb::dbNet_create $block {tcl_word(net)}")
    for name, cell, pins in everything:
        lines.append(f"set master [$db findMaster {cell}]")
        lines.append(f"set inst [odb::dbInst_create $block $master {tcl_word(name)}]")
        lines.append("lappend ::eco_added $inst")
        for pin, net in sorted(pins.items()):
            lines.append(f"[$inst findITerm {pin}] connect [eco_net {tcl_word(net)}]")
    for name, pin in endpoints:
        if (name, pin) not in endpoint_net:
            sys.exit(f"eco_cones: {name}/{pin} was left without a driver")
        lines.append(f"[[eco_inst {tcl_word(name)}] findITerm {pin}] connect [eco_net {tcl_word(endpoint_net[(name, pin)])}]")
    Path(options.edits).write_text("\n".join(lines) + "\n")

    # SUMMARY
    gone_pins = {(name, pin) for name in removed for pin in old.instances[name][1]} | endpoint_pins
    emptied = set()
    for net in old_nets:
        pins = [(name, pin) for name in {load[0] for load in old.loads.get(net, [])} | {old.driver[net][0]}
                if name != "port" for pin, connected in old.instances[name][1].items() if connected == net]
        if net not in old.ports and all(pin in gone_pins for pin in pins) and not added_loads.get(net):
            emptied.add(net)
    touched = (old_nets - emptied) | {net for net, count in added_loads.items() if count}
    summary = {
        "endpoints": [f"{name}/{pin}" for name, pin in endpoints],
        "groups": [{"endpoints": [f"{name}/{pin}" for name, pin in group],
                    "target_um": [round(targets[index][0], 2), round(targets[index][1], 2)],
                    "cells": len(group_cells[index])} for index, group in enumerate(groups)],
        "removed": {name: old.instances[name][0] for name in sorted(removed)},
        "added": {name: cell for name, cell, pins in everything},
        "copied_cells": len(created),
        "buffers": len(buffers),
        "in_holes": len(fixed),
        "places_um": {name: [round(places[name][0], 2), round(places[name][1], 2)] for name, cell, pins in everything},
        "taps": taps,
        "feeds": feeds,
        "nets_emptied": len(emptied),
        "nets_new": len(created_nets),
        "nets_with_new_pins": len(touched) + len(emptied),
        "nets_rerouted_estimate": len(touched) + len(emptied) + len(created_nets),
        "nets_pushed_aside_estimate": math.ceil(PUSHED_PER_PLACED_CELL * (len(everything) - len(fixed))),
    }
    Path(options.summary).write_text(json.dumps(summary, indent=2) + "\n")
    print(f"eco_cones: {len(endpoints)} endpoints in {len(groups)} groups, {len(removed)} cells removed, "
          f"{len(created)} copied and {len(buffers)} buffers added, {len(taps)} taps, {len(feeds)} feeds, "
          f"{len(created_nets)} new nets, {len(touched) + len(emptied)} routed nets whose pins change, "
          f"{summary['nets_pushed_aside_estimate']} that the router may push aside")
    for index, group in enumerate(groups):
        print(f"  group {index} at {targets[index][0]:.1f} {targets[index][1]:.1f}: "
              f"{', '.join(f'{name}/{pin}' for name, pin in group)} ({len(group_cells[index])} cells)")
    for tap in taps:
        print(f"  tap group {tap['group']} {tap['signal']} on {tap['net']} at {tap['distance_um']} um"
              + (f" through {tap['buffer']}" if "buffer" in tap else ""))
    for feed in feeds:
        print(f"  feed {feed['buffer']} of {feed['signal']} from {feed['net']} to groups {feed['groups']}")
    for name in sorted(removed):
        print(f"  remove {name} ({old.instances[name][0]})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Cones of the changed registers, as edits of the routed design")
    parser.add_argument("--changed", required=True, help="registers whose next state changed, one a line")
    parser.add_argument("--synth", required=True, help="netlist of the patched design")
    parser.add_argument("--routed", required=True, help="netlist of the routed design")
    parser.add_argument("--top", default="altair_bse")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--edits", required=True, help="Tcl edits of the routed database")
    parser.add_argument("--summary", required=True, help="JSON of the cells removed and added")
    parser.add_argument("--def", dest="placed", help="placed design: cones are copied near their endpoints")
    parser.add_argument("--cell-lef", action="append", default=[], help="cell sizes, with --def")
    parser.add_argument("--prefix", default=PREFIX, help="prefix of new cells and nets")
    parser.add_argument("--places", help="start places of the new cells, with --def")
    options = parser.parse_args()

    library = read_liberty(options.liberty)
    for cell in library.values():
        cell["combinational"] = True
    library.update(read_macros(options.macro_lef))
    new = Netlist(options.synth, options.top, library)
    old = Netlist(options.routed, options.top, library)
    if options.placed:
        return placed_cones(options, new, old, library)
    registers = read_changed(options.changed)
    for register in registers:
        for netlist, label in ((new, "patched"), (old, "routed")):
            if register not in netlist.instances:
                sys.exit(f"eco_cones: register {register} is not in the {label} netlist")

    # NEW CONES
    added, leaves = set(), set()
    for register in registers:
        cells, ends = new.cone(register)
        added |= cells
        leaves |= ends
    for name, pin, net in sorted(leaves):
        if name == "port":
            sys.exit(f"eco_cones: the new cone starts at port {pin}, which this script does not join")
        if name not in old.instances or pin not in old.instances[name][1]:
            sys.exit(f"eco_cones: the new cone starts at {name}/{pin}, which the routed design lacks")

    # OLD CONES
    # A cell of an old cone goes only if all that it drives goes too, or is a changed register's data pin.
    removed = set()
    cone_of = {}
    for register in registers:
        cells = old.cone(register)[0]
        removed |= cells
        for name in cells:
            cone_of.setdefault(name, []).append(register)
    data_pins = {(register, DATA_PIN) for register in registers}
    changed = True
    while changed:
        changed = False
        for name in sorted(removed):
            for net in old.output_nets(name):
                for load in old.loads.get(net, []):
                    if load[0] not in removed and load not in data_pins:
                        removed.discard(name)
                        changed = True
                        break
                if name not in removed:
                    break

    # NETS
    # Each net inside a new cone gets a new name; its leaves are the routed design's own nets. Where a
    # leaf would then drive more pins than the fanout limit, the cone takes the same signal from a
    # buffer that the routed design already drives from that leaf and that has pins to spare.
    leaf_net = {net: old.instances[name][1][pin] for name, pin, net in leaves}

    def loads_after(net):
        return [load for load in old.loads.get(net, []) if load[0] not in removed and load not in data_pins]

    fanout_buffers = []
    extra_touched = set()
    for net in sorted(leaf_net):
        need = sum(1 for name in added for connected in new.instances[name][1].values() if connected == net)
        need += sum(1 for register in registers if new.instances[register][1][DATA_PIN] == net)
        routed = leaf_net[net]
        if len(loads_after(routed)) + need <= options.max_fanout:
            continue
        branches = []
        for name, pin in loads_after(routed):
            if name == "port" or not BUFFER.match(old.instances[name][0]) or pin != "A":
                continue
            branch = old.instances[name][1]["X"]
            spare = options.max_fanout - len(loads_after(branch))
            if spare >= need:
                branches.append((-spare, branch))
        if branches:
            leaf_net[net] = sorted(branches)[0][1]
            print(f"eco_cones: the cone takes {routed} from {leaf_net[net]}, which has room for {need} more pins")
            continue
        if len(loads_after(routed)) + 1 > options.max_fanout:
            sys.exit(f"eco_cones: {routed} would drive over {options.max_fanout} pins, even through a buffer")
        buffer = f"{PREFIX}fanout_{len(fanout_buffers)}"
        leaf_net[net] = f"{buffer}_out"
        fanout_buffers.append((buffer, FANOUT_BUFFER, {"A": routed, "X": leaf_net[net]}))
        extra_touched.add(routed)
        print(f"eco_cones: the cone takes {routed} through a new buffer {buffer}, since it would drive "
              f"{len(loads_after(routed)) + need} pins")
    inner = set()
    for name in added:
        inner.update(new.output_nets(name))

    def routed_net(net):
        return leaf_net[net] if net in leaf_net else PREFIX + net

    old_nets = set()
    for name in removed:
        old_nets.update(net for net in old.instances[name][1].values())
    old_nets.update(old.instances[register][1][DATA_PIN] for register in registers)

    lines = ["# Edits of the routed design, written by flow/eco_cones.py.",
             "set block [ord::get_db_block]",
             "set db [ord::get_db]",
             "proc eco_net {name} {",
             "  set net [$::block findNet $name]",
             "  if {$net eq \"NULL\"} { error \"eco: no net $name\" }",
             "  return $net",
             "}",
             "proc eco_inst {name} {",
             "  set inst [$::block findInst $name]",
             "  if {$inst eq \"NULL\"} { error \"eco: no instance $name\" }",
             "  return $inst",
             "}",
             "",
             "# DATA PINS"]
    for register in registers:
        lines.append(f"[[eco_inst {tcl_word(register)}] findITerm {DATA_PIN}] disconnect")
    lines += ["", "# OLD CONES"]
    for name in sorted(removed):
        lines.append(f"odb::dbInst_destroy [eco_inst {tcl_word(name)}]")
    lines += ["", "# NETS LEFT WITHOUT PINS", "set ::eco_emptied {}"]
    for net in sorted(old_nets):
        lines.append(f"set net [$block findNet {tcl_word(net)}]")
        lines.append("if {$net ne \"NULL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} "
                     "{ lappend ::eco_emptied [$net getName]; odb::dbNet_destroy $net }")
    created = [(PREFIX + name, new.instances[name][0],
                {pin: routed_net(net) for pin, net in new.instances[name][1].items()}) for name in sorted(added)]
    created += fanout_buffers
    created_nets = {PREFIX + net for net in inner} | {pins["X"] for name, cell, pins in fanout_buffers}
    lines += ["", "# NEW CONES", "set ::eco_added {}"]
    for net in sorted(created_nets):
        lines.append(f"odb::dbNet_create $block {tcl_word(net)}")
    for name, cell, pins in created:
        lines.append(f"set master [$db findMaster {cell}]")
        lines.append(f"set inst [odb::dbInst_create $block $master {tcl_word(name)}]")
        lines.append("lappend ::eco_added $inst")
        for pin, net in sorted(pins.items()):
            lines.append(f"[$inst findITerm {pin}] connect [eco_net {tcl_word(net)}]")
    for register in registers:
        net = routed_net(new.instances[register][1][DATA_PIN])
        lines.append(f"[[eco_inst {tcl_word(register)}] findITerm {DATA_PIN}] connect [eco_net {tcl_word(net)}]")
    # A net of an old cone is emptied if all its pins go with the cone.
    gone_pins = {(name, pin) for name in removed for pin in old.instances[name][1]} | data_pins
    emptied = set()
    for net in old_nets:
        pins = [(name, pin) for name, (cell, connections) in ((n, old.instances[n]) for n in
                {load[0] for load in old.loads.get(net, [])} | {old.driver[net][0]} if n != "port")
                for pin, connected in connections.items() if connected == net]
        if net not in old.ports and all(pin in gone_pins for pin in pins):
            emptied.add(net)
    touched = (old_nets - emptied) | set(leaf_net.values()) | created_nets | extra_touched
    Path(options.edits).write_text("\n".join(lines) + "\n")

    summary = {
        "registers": registers,
        "removed": {name: {"cell": old.instances[name][0], "cone_of": cone_of[name]} for name in sorted(removed)},
        "added": {name: cell for name, cell, pins in created},
        "leaves": sorted(f"{name}/{pin}" for name, pin, net in leaves),
        "nets_emptied": len(emptied),
        "nets_new": len(created_nets),
        "nets_with_new_pins": len(touched) + len(emptied),
    }
    Path(options.summary).write_text(json.dumps(summary, indent=2) + "\n")
    print(f"eco_cones: {len(registers)} registers, {len(removed)} cells removed, {len(created)} added, "
          f"{len(leaves)} leaves, {len(touched) + len(emptied)} nets whose pins change")
    for name in sorted(removed):
        print(f"  remove {name} ({old.instances[name][0]})")
    for name, cell, pins in created:
        print(f"  add {name} ({cell})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
