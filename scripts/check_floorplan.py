import argparse
import re
import sys
from pathlib import Path

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TARGET_UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.3
ASPECT_TOLERANCE = 0.05
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]
SUPPLY_LAYERS = ["Metal1", "Metal5", "TopMetal1"]
SLICE_NAME = re.compile(r"^g_slice\\?\[(\d+)\\?\]\.u_slice\.u_(low|high)\.")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CHAINS = 9
SYNCHRONIZER_FIRST = re.compile(r"first_stage|u_reset_sync\.stages\\?\[0\\?\]")
SPARE_PREFIX = "spare_"
TIE_CELL = re.compile(r"^sg13g2_tie(lo|hi)$")


class Check:
    def __init__(self):
        self.misses = []
        self.notes = []

    def expect(self, condition, message):
        if not condition:
            self.misses.append(message)
        return condition

    def note(self, message):
        self.notes.append(message)


def read_make_variables(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2)
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def synthesized_area(netlist, sizes):
    cells = macros = 0.0
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        found = pattern.match(line)
        if not found or found.group(1) not in sizes:
            continue
        if found.group(1) == SRAM:
            macros += sizes[SRAM]
        else:
            cells += sizes[found.group(1)]
    return cells, macros


def snap(value, grid=0.005):
    return round(round(value / grid) * grid, 3)


def overlaps(box, area):
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


def microns(block, rect):
    unit = block.getDbUnitsPerMicron()
    return [rect.xMin() / unit, rect.yMin() / unit, rect.xMax() / unit, rect.yMax() / unit]


def check_outline(check, block, core, netlist_area, macro_area):
    die = microns(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(width > height and abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                 f"outline {width:.2f} x {height:.2f} um is not about {ASPECT}:1, wider than tall")
    # On the 5 nm grid, as the floorplan step writes it
    keepout = [snap(die[0] + 0.8 * width), snap(die[1] + 0.75 * height), die[2], die[3]]
    keepout_in_core = max(0.0, core[2] - keepout[0]) * max(0.0, core[3] - keepout[1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (netlist_area + macro_area) / (core_area - keepout_in_core)
    check.expect(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {100 * utilization:.2f}% is not {100 * TARGET_UTILIZATION:.0f}% "
                 f"+- {100 * UTILIZATION_TOLERANCE:.0f}")
    check.note(f"die {width:.2f} x {height:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    check.note(f"utilization at the start {100 * utilization:.2f}% of the core less the keep-out, "
               f"{100 * (netlist_area + macro_area) / core_area:.2f}% of the whole core")
    placed = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                 if not inst.getMaster().isFiller()) / block.getDbUnitsPerMicron() ** 2
    check.note(f"utilization as placed {100 * placed / (core_area - keepout_in_core):.2f}% of the core less "
               f"the keep-out, {100 * placed / core_area:.2f}% of the whole core")
    return die, keepout


def check_keepout(check, block, keepout):
    for inst in block.getInsts():
        if overlaps(microns(block, inst.getBBox()), keepout):
            check.expect(False, f"instance {inst.getName()} lies in the keep-out")
    for row in block.getRows():
        check.expect(not overlaps(microns(block, row.getBBox()), keepout), f"row {row.getName()} reaches into the keep-out")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if overlaps(microns(block, box), keepout):
                    check.expect(False, f"supply wire of {net.getName()} lies in the keep-out")
                    break
        wire = net.getWire()
        if wire is not None and any(overlaps([x, y, x, y], keepout) for x, y in wire_points(block, wire)):
            check.expect(False, f"wire of {net.getName()} reaches into the keep-out")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                check.expect(not overlaps(microns(block, box), keepout), f"pin {bterm.getName()} lies in the keep-out")

    covered = any(not blockage.isSoft() and contains(microns(block, blockage.getBBox()), keepout)
                  for blockage in block.getBlockages())
    check.expect(covered, "no hard placement blockage covers the keep-out")
    obstructed = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                  if contains(microns(block, obstruction.getBBox()), keepout)}
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in obstructed]
    check.expect(not missing, f"no routing obstruction covers the keep-out on {', '.join(missing)}")


def wire_points(block, wire):
    """The points of a routed wire, in microns."""
    import odb
    unit = block.getDbUnitsPerMicron()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = []
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            return points
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT):
            x, y = decoder.getPoint()
            points.append((x / unit, y / unit))


def contains(outer, inner, slack=0.01):
    return outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and \
        outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack


def check_macros(check, block, core, keepout):
    slots = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != SRAM:
            continue
        found = SLICE_NAME.match(inst.getName())
        if not check.expect(found, f"SRAM {inst.getName()} names no slice and half"):
            continue
        slots[(int(found.group(1)), found.group(2))] = (inst, microns(block, inst.getBBox()))
    if not check.expect(len(slots) == 8, f"found {len(slots)} SRAMs in slice slots, expected 8"):
        return None

    for (index, half), (inst, box) in slots.items():
        status = inst.getPlacementStatus()
        check.expect(status in ("FIRM", "LOCKED", "COVER"), f"SRAM {inst.getName()} is {status}, not fixed")
        check.expect(box[2] <= keepout[0] + 0.01, f"SRAM {inst.getName()} reaches east of the keep-out's west edge")

    placed = list(slots.values())
    for first in range(len(placed)):
        for second in range(first + 1, len(placed)):
            check.expect(not overlaps(placed[first][1], placed[second][1]),
                         f"SRAMs {placed[first][0].getName()} and {placed[second][0].getName()} overlap")

    channels = {}
    for index in range(4):
        low_inst, low = slots[(index, "low")]
        high_inst, high = slots[(index, "high")]
        check.expect(low_inst.getOrient() == "MX", f"slice {index} lower SRAM is {low_inst.getOrient()}, not MX")
        check.expect(high_inst.getOrient() == "R0", f"slice {index} upper SRAM is {high_inst.getOrient()}, not R0")
        check.expect(abs(low[0] - high[0]) < 0.01 and high[1] > low[3],
                     f"slice {index} SRAMs do not face each other across a channel")
        channels[index] = [low[0], low[3], low[2], high[1]]
        check.note(f"slice {index} channel {high[1] - low[3]:.2f} um high")

    west = [channels[0], channels[1]]
    east = [channels[2], channels[3]]
    check.expect(all(abs(box[0] - west[0][0]) < 0.01 for box in west) and
                 all(abs(box[0] - east[0][0]) < 0.01 for box in east) and east[0][0] > west[0][2],
                 "slices 0 and 1 are not the west column and slices 2 and 3 the east one")
    check.expect(channels[0][1] < channels[1][1] and channels[2][1] < channels[3][1],
                 "slices 0 and 2 are not at the bottom of their columns")
    check.expect(abs(slots[(0, "low")][1][1] - core[1]) < 0.01 and abs(slots[(2, "low")][1][1] - core[1]) < 0.01,
                 "the array does not sit on the south edge of the core")
    hub = [west[0][2], core[1], east[0][0], max(box[3] for _, box in slots.values())]
    check.note(f"hub {hub[2] - hub[0]:.2f} um wide")
    return {"channels": channels, "hub": hub, "east": max(box[2] for _, box in slots.values())}


def check_pins(check, block, die, array):
    channel = array["channels"][0]
    middle = (die[0] + die[2]) / 2
    rules = [
        ("corr_", "west", lambda x, y: channel[1] <= y <= channel[3], "beside slice 0's channel"),
        ("clk", "west", lambda x, y: True, ""),
        ("rst_n", "west", lambda x, y: True, ""),
        ("res_", "south", lambda x, y: array["hub"][0] <= x <= array["hub"][2], "below the hub"),
        ("scan_", "south", lambda x, y: x >= array["east"], "east of the array"),
        ("ring_", "north", lambda x, y: x <= middle, "in the west half"),
    ]
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        rule = next((rule for rule in rules if name.startswith(rule[0])), None)
        if not check.expect(rule, f"port {name} has no pin rule"):
            continue
        prefix, edge, where, words = rule
        boxes = [microns(block, box) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not check.expect(boxes, f"port {name} has no placed pin"):
            continue
        for box in boxes:
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            side = {"west": box[0] <= die[0] + 0.01, "east": box[2] >= die[2] - 0.01,
                    "south": box[1] <= die[1] + 0.01, "north": box[3] >= die[3] - 0.01}
            check.expect(side[edge], f"port {name} is not on the {edge} edge")
            check.expect(where(x, y), f"port {name} at ({x:.1f}, {y:.1f}) is not {words}")
            layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
            check.expect(layer in SIGNAL_LAYERS, f"port {name} is on {layer}, above Metal5")


def tie_net(net):
    """True when the net's only driver is a tie cell and it reaches no port."""
    if net is None or net.getBTerms():
        return False
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal() or iterm.getIoType() == "INOUT"]
    return len(drivers) == 1 and TIE_CELL.match(drivers[0].getInst().getMaster().getName()) is not None


def spare_flops(check, block):
    """Scan flops that carry the spare prefix and are wired to nothing but ties, and the prefixed flops that
    are wired, with their wiring. A wired one stays in the scan checks and must be on a chain."""
    spares = set()
    wired_spares = {}
    for inst in block.getInsts():
        if not inst.getName().startswith(SPARE_PREFIX) or not inst.getMaster().getName().startswith("sg13g2_sdf"):
            continue
        wired = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if iterm.isInputSignal() and not tie_net(net):
                wired.append(f"{iterm.getMTerm().getName()} on {net.getName() if net else 'no net'}")
            elif iterm.isOutputSignal() and net is not None and (net.getBTerms() or len(net.getITerms()) > 1):
                wired.append(f"{iterm.getMTerm().getName()} drives {net.getName()}")
        if wired:
            wired_spares[inst.getName()] = wired
        else:
            spares.add(inst.getName())
    if spares:
        check.note(f"{len(spares)} spare flops left out of the scan checks")
    return spares, wired_spares


def check_scan(check, block, spares):
    flops = scan_flops = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if inst.getName() in spares:
            continue
        if re.match(r"^sg13g2_(df|dlh|dll)", master):
            flops += 1
            check.expect(False, f"{inst.getName()} ({master}) is no scan flop")
        elif master.startswith("sg13g2_sdf"):
            scan_flops += 1
            enable = inst.findITerm("SCE")
            source = trace_to_port(enable.getNet()) if enable is not None else None
            check.expect(source == ("scan_en", 0), f"SCE of {inst.getName()} does not come from scan_en")
    check.expect(scan_flops > 0, "the design has no scan flops")
    check.note(f"{scan_flops} scan flops, {flops} other flops")


def clock_port(net, depth=0):
    """The clock port behind a clock pin's net, through the tree's buffers and inverters and the clock gates."""
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
            return clock_port(inst.findITerm("CLK").getNet(), depth + 1)
        if PASS_THROUGH.match(master):
            inputs = [other for other in inst.getITerms() if other.isInputSignal()]
            return clock_port(inputs[0].getNet(), depth + 1) if len(inputs) == 1 else None
    return None


def next_in_chain(net, depth=0):
    """The scan flop or the port that a chain's net reaches, through buffers and delay cells."""
    if net is None or depth > 32:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            return bterm
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_sdf") and iterm.getMTerm().getName() == "SCD":
            return iterm
        if PASS_THROUGH.match(master):
            output = inst.findITerm("Y") or inst.findITerm("X")
            found = next_in_chain(output.getNet(), depth + 1)
            if found is not None:
                return found
    return None


def check_chains(check, block, spares, wired_spares):
    """Nine chains from scan_in[k] to scan_out[k]: 0 to 7 on clk and balanced, 8 on ring_clk, every
    scan flop in one chain, and no chain ending on a synchronizer's first stage."""
    ports = {bterm.getName().replace("\\", ""): bterm for bterm in block.getBTerms()}
    in_chains = set()
    lengths = {}
    chain_of = {}
    for index in range(CHAINS):
        start = ports.get(f"scan_in[{index}]")
        if not check.expect(start is not None and start.getNet() is not None, f"scan_in[{index}] has no net"):
            continue
        wanted = "clk" if index < CHAINS - 1 else "ring_clk"
        found = next_in_chain(start.getNet())
        flops = []
        while found is not None and not isinstance(found, type(start)) and len(flops) <= len(ports) + 10000:
            inst = found.getInst()
            if inst.getName() in in_chains:
                check.expect(False, f"chain {index} comes back to {inst.getName()}")
                break
            in_chains.add(inst.getName())
            chain_of[inst.getName()] = index
            flops.append(inst)
            clock = clock_port(inst.findITerm("CLK").getNet())
            check.expect(clock == wanted, f"chain {index}: {inst.getName()} is clocked by {clock}, not {wanted}")
            found = next_in_chain(inst.findITerm("Q").getNet())
        ends = found is not None and isinstance(found, type(start)) and found.getName().replace("\\", "") == f"scan_out[{index}]"
        check.expect(ends, f"chain {index} does not end at scan_out[{index}]")
        if flops:
            check.expect(not SYNCHRONIZER_FIRST.search(flops[-1].getName()),
                         f"chain {index} ends on the synchronizer stage {flops[-1].getName()}")
        lengths[index] = len(flops)
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("sg13g2_sdf") and inst.getName() not in spares}
    check.expect(scan_flops == in_chains, f"{len(scan_flops - in_chains)} scan flops are in no chain")
    for name, wired in sorted(wired_spares.items()):
        check.expect(name in chain_of, f"{name} has the spare prefix but is wired and on no chain: {', '.join(wired)}")
    stitched = [f"{name} (chain {chain_of[name]})" for name in sorted(wired_spares) if name in chain_of]
    if stitched:
        check.note(f"{len(stitched)} used spare flops on chains: {', '.join(stitched)}")
    clock_lengths = [lengths.get(index, 0) for index in range(CHAINS - 1)]
    check.expect(max(clock_lengths) - min(clock_lengths) <= 1, f"chains 0 to 7 are not balanced: {clock_lengths}")
    check.note(f"scan chains of {', '.join(str(lengths.get(index, 0)) for index in range(CHAINS))} flops")


def trace_to_port(net, inversions=0, depth=0):
    """The port and the count of inversions behind a net, through buffers, inverters and delay cells."""
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName(), inversions % 2
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if not PASS_THROUGH.match(master):
            return None
        inputs = [other for other in iterm.getInst().getITerms() if other.isInputSignal()]
        if len(inputs) != 1:
            return None
        return trace_to_port(inputs[0].getNet(), inversions + (1 if "_inv" in master else 0), depth + 1)
    return None


def check_layers(check, block, settings):
    check.expect(settings.get("MAX_ROUTING_LAYER") == "Metal5",
                 f"the flow routes signals up to {settings.get('MAX_ROUTING_LAYER')}, not Metal5")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for swire in net.getSWires() for box in swire.getWires()
                      if not box.isVia()}
            stray = sorted(layers - set(SUPPLY_LAYERS))
            check.expect(not stray, f"supply net {net.getName()} has wires on {', '.join(stray)}")
            for bterm in net.getBTerms():
                pin_layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
                check.expect(pin_layers == {"TopMetal1"}, f"supply pins of {net.getName()} are on {sorted(pin_layers)}")
            continue
        wire = net.getWire()
        if wire is None:
            continue
        import odb
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > 0 and layer.getName() not in SIGNAL_LAYERS:
                check.expect(False, f"signal net {net.getName()} is routed on {layer.getName()}")
                break


class LefTokens:
    def __init__(self, path):
        self.words = []
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            self.words.extend((word, number) for word in line.split("#")[0].replace(";", " ; ").split())
        self.position = 0

    def next(self):
        if self.position >= len(self.words):
            raise ValueError("the LEF ends inside a statement")
        self.position += 1
        return self.words[self.position - 1]

    def statement(self):
        """The words up to the next ';', which is dropped."""
        words = []
        while True:
            word, _ = self.next()
            if word == ";":
                return words
            words.append(word)


def read_shapes(tokens, errors, shapes, owner):
    """LAYER, RECT and POLYGON statements of a PORT or OBS, up to its END."""
    layer = None
    while True:
        word, line = tokens.next()
        if word == "END":
            return
        rest = tokens.statement()
        if word == "LAYER":
            layer = rest[0] if rest else None
            continue
        if word not in ("RECT", "POLYGON", "VIA", "PATH"):
            continue
        if rest[:1] == ["MASK"]:
            rest = rest[2:]
        try:
            values = [float(value) for value in rest]
        except ValueError:
            values = []
        if word == "RECT" and len(values) == 4:
            x0, y0, x1, y1 = values
            points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        elif word == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
            points = list(zip(values[0::2], values[1::2]))
        else:
            errors.append(f"line {line}: cannot read {word} {' '.join(rest)} of {owner}")
            continue
        if layer is None:
            errors.append(f"line {line}: {word} of {owner} on no layer")
            continue
        shapes.append({"owner": owner, "layer": layer, "points": points, "rect": word == "RECT", "line": line})


def read_abstract(path, name):
    """The SIZE, ORIGIN, pin shapes and obstructions of one MACRO, and what could not be read."""
    tokens = LefTokens(path)
    macro = None
    errors = []
    while tokens.position < len(tokens.words):
        word, _ = tokens.next()
        if word != "MACRO":
            continue
        found, _ = tokens.next()
        if found != name:
            continue
        macro = {"size": None, "origin": (0.0, 0.0), "pins": [], "obstructions": []}
        pin = None
        while True:
            word, line = tokens.next()
            if word == "END":
                ended, _ = tokens.next()
                if pin is not None and ended == pin:
                    pin = None
                    continue
                if ended == name:
                    break
                errors.append(f"line {line}: unexpected END {ended}")
            elif word == "PIN" and pin is None:
                pin, _ = tokens.next()
            elif word == "PORT" and pin is not None:
                read_shapes(tokens, errors, macro["pins"], f"pin {pin}")
            elif word == "OBS" and pin is None:
                read_shapes(tokens, errors, macro["obstructions"], "OBS")
            elif word in ("SIZE", "ORIGIN") and pin is None:
                rest = tokens.statement()
                try:
                    if word == "SIZE" and len(rest) == 3 and rest[1] == "BY":
                        macro["size"] = (float(rest[0]), float(rest[2]))
                    elif word == "ORIGIN" and len(rest) == 2:
                        macro["origin"] = (float(rest[0]), float(rest[1]))
                    else:
                        raise ValueError
                except ValueError:
                    errors.append(f"line {line}: cannot read {word} {' '.join(rest)}")
            else:
                tokens.statement()
        break
    return macro, errors


def clipped_area(points, box):
    """Area of a polygon inside a box, by clipping it to each side of the box in turn."""
    sides = [(0, box[0], 1), (0, box[2], -1), (1, box[1], 1), (1, box[3], -1)]
    for axis, edge, direction in sides:
        inside = list(points)
        points = []
        for index, point in enumerate(inside):
            previous = inside[index - 1]
            point_in = (point[axis] - edge) * direction >= 0
            previous_in = (previous[axis] - edge) * direction >= 0
            if point_in != previous_in:
                fraction = (edge - previous[axis]) / (point[axis] - previous[axis])
                points.append((previous[0] + fraction * (point[0] - previous[0]),
                               previous[1] + fraction * (point[1] - previous[1])))
            if point_in:
                points.append(point)
        if not points:
            return 0.0
    return abs(sum(points[index - 1][0] * point[1] - point[0] * points[index - 1][1]
                   for index, point in enumerate(points))) / 2


def union_area(boxes, area):
    """Area of the union of boxes within one box, by strips between the boxes' x edges."""
    boxes = [[max(box[0], area[0]), max(box[1], area[1]), min(box[2], area[2]), min(box[3], area[3])]
             for box in boxes]
    boxes = [box for box in boxes if box[0] < box[2] and box[1] < box[3]]
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def check_abstract(check, block, die, keepout, path):
    name = block.getName()
    try:
        macro, errors = read_abstract(path, name)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        check.expect(False, f"abstract {path} cannot be read: {error}")
        return
    for error in errors:
        check.expect(False, f"abstract {error}")
    if not check.expect(macro is not None, f"abstract {path} has no MACRO {name}"):
        return
    size = macro["size"]
    if check.expect(size is not None, f"abstract MACRO {name} has no SIZE"):
        check.expect(abs(size[0] - (die[2] - die[0])) <= 0.005 and abs(size[1] - (die[3] - die[1])) <= 0.005,
                     f"abstract SIZE {size[0]} BY {size[1]} is not the die, {die[2] - die[0]:.3f} by "
                     f"{die[3] - die[1]:.3f} um")

    # The die's corner and the macro's ORIGIN carry LEF coordinates into the DEF's.
    shift = (die[0] + macro["origin"][0], die[1] + macro["origin"][1])
    shapes = macro["pins"] + macro["obstructions"]
    for shape in shapes:
        shape["points"] = [(x + shift[0], y + shift[1]) for x, y in shape["points"]]
        where = f"{shape['owner']} on {shape['layer']} at line {shape['line']}"
        check.expect(shape["layer"] not in CHIP_LAYERS, f"abstract {where} is on a layer of the chip")
        inside = clipped_area(shape["points"], keepout)
        check.expect(inside < 1e-6, f"abstract {where} covers {inside:.3f} um2 of the keep-out")

    open_area = [[die[0], die[1], die[2], keepout[1]], [die[0], keepout[1], keepout[0], die[3]]]
    wanted = sum((box[2] - box[0]) * (box[3] - box[1]) for box in open_area)
    for layer in KEEPOUT_LAYERS:
        points = [shape["points"] for shape in macro["obstructions"] if shape["layer"] == layer and shape["rect"]]
        if not check.expect(points, f"abstract has no OBS rectangle on {layer}, so the chip could route over us"):
            continue
        boxes = [[min(x for x, _ in corners), min(y for _, y in corners), max(x for x, _ in corners),
                  max(y for _, y in corners)] for corners in points]
        covered = sum(union_area(boxes, box) for box in open_area)
        check.expect(abs(covered - wanted) <= 1.0, f"abstract OBS on {layer} covers {covered:.1f} of the "
                     f"{wanted:.1f} um2 of the die less the keep-out")
    check.note(f"abstract {Path(path).name}: {len(macro['pins'])} pin shapes, {len(macro['obstructions'])} "
               f"obstructions on {len({shape['layer'] for shape in macro['obstructions']})} layers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--abstract")
    args = parser.parse_args()

    import odb

    check = Check()
    platform = Path(args.platform)
    lefs = [platform / "lef/sg13g2_tech.lef", platform / "lef/sg13g2_stdcell.lef", platform / f"lef/{SRAM}.lef"]
    inputs = [Path(args.def_file), Path(args.netlist), Path(args.config), Path(args.outline), *lefs]
    for path in inputs + ([Path(args.abstract)] if args.abstract else []):
        if not path.is_file() or path.stat().st_size == 0:
            print(f"check_floorplan: FAIL, {path} is missing or empty")
            return 1

    settings = read_make_variables(args.config)
    settings.update(read_make_variables(args.outline))
    core = [float(value) for value in settings.get("CORE_AREA", "").split()]
    if len(core) != 4:
        print(f"check_floorplan: FAIL, {args.outline} gives no CORE_AREA")
        return 1

    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, str(lef))
    odb.read_def(db.getTech(), args.def_file)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or not block.getInsts():
        print(f"check_floorplan: FAIL, {args.def_file} holds no placed design")
        return 1

    cells, macros = synthesized_area(args.netlist, read_lef_sizes(lefs[1:]))
    if not check.expect(cells > 0 and macros > 0, f"{args.netlist} holds no cells or no SRAMs"):
        cells = macros = 0.0
    die, keepout = check_outline(check, block, core, cells, macros)
    check_keepout(check, block, keepout)
    array = check_macros(check, block, core, keepout)
    if array:
        check_pins(check, block, die, array)
    spares, wired_spares = spare_flops(check, block)
    check_scan(check, block, spares)
    check_chains(check, block, spares, wired_spares)
    check_layers(check, block, settings)
    if args.abstract:
        check_abstract(check, block, die, keepout, args.abstract)

    for line in check.notes:
        print(f"check_floorplan: {line}")
    shown = check.misses[:40]
    for line in shown:
        print(f"check_floorplan: MISS {line}")
    if len(check.misses) > len(shown):
        print(f"check_floorplan: MISS and {len(check.misses) - len(shown)} more")
    print(f"check_floorplan: {'FAIL' if check.misses else 'PASS'}, {len(check.misses)} misses")
    return 1 if check.misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"check_floorplan: FAIL, {type(error).__name__}: {error}")
        sys.exit(2)
