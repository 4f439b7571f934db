"""A metal-only fix from spare cells: binds a mapped cone and its registers to free spares of a routed
layout, chooses their clock leaves, scan enables and scan splices, and writes the edits."""
import argparse
import itertools
import json
import math
import re
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import spare_adequacy as adequacy  # noqa: E402

FANOUT = 8
PREFIX = "fix14_"
CANDIDATE_FLOPS = 6
BORDER_UM = 60.0
# A move rewires three scan data pins near each other; it weighs as much as this much new wire, so that
# a few moves between neighbouring chains win over one long leg.
MOVE_UM = 50.0
PASSES = 3


def fail(message):
    sys.exit(f"fix_plan: {message}")


# DEF

class Layout:
    """Components, ports and nets of a DEF, with names as the DEF writes them and without escapes."""

    def __init__(self, path):
        self.components, self.ports, self.nets, self.net_of = {}, {}, {}, {}
        self.units = None
        section, statement = None, []
        with open(path) as stream:
            for line in stream:
                if section is None:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(line.split()[3])
                    elif re.match(r"(COMPONENTS|PINS|NETS) ", line):
                        section = line.split()[0]
                    continue
                if line.startswith("END "):
                    section, statement = None, []
                    continue
                statement.append(line.strip())
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                words = text.split()
                if len(words) < 2 or words[0] != "-":
                    continue
                name = words[1].replace("\\", "")
                if section == "COMPONENTS":
                    found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    if found:
                        self.components[name] = (words[2], int(found.group(1)) / self.units,
                                                 int(found.group(2)) / self.units, found.group(3))
                elif section == "PINS":
                    found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                    if found:
                        self.ports[name] = (int(found.group(1)) / self.units, int(found.group(2)) / self.units)
                elif section == "NETS":
                    pins = [(inst.replace("\\", ""), pin) for inst, pin in
                            re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])]
                    self.nets[name] = pins
                    for pin in pins:
                        self.net_of[pin] = name
        if not self.units or not self.components or not self.nets:
            fail(f"{path}: no units, components or nets read")


def pin_point(layout, macros, instance, pin):
    if instance == "PIN":
        return layout.ports[pin]
    master, x, y, orient = layout.components[instance]
    macro = macros.get(master) or fail(f"no LEF of {master}")
    point = macro["pins"].get(pin) or fail(f"no shape of {master}/{pin}")
    return adequacy.placed_point((x, y), orient, macro["size"], point)


def centre(layout, macros, instance):
    master, x, y, orient = layout.components[instance]
    width, height = macros[master]["size"]
    return adequacy.placed_point((x, y), orient, (width, height), (width / 2, height / 2))


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def hpwl(points):
    if len(points) < 2:
        return 0.0
    return max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)


def split(pin):
    instance, name = pin.rsplit("/", 1)
    return instance, name


# LIBRARY

def directions(liberty, macros, master, pin):
    data = liberty.get(master, {}).get("pins", {}).get(pin)
    if data and data.get("direction"):
        return data["direction"]
    return macros.get(master, {}).get("directions", {}).get(pin, "").lower()


# SCAN CHAINS
# From each scan_in port through the scan data pins, across any buffers and inverters that the repair
# put on a flop's output.

def scan_chains(layout, liberty, macros):
    loads = defaultdict(list)
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if instance != "PIN" and directions(liberty, macros, layout.components[instance][0], pin) == "input":
                loads[net].append((instance, pin))

    def next_flops(net, depth=0, trail=()):
        found = []
        for instance, pin in loads[net]:
            master = layout.components[instance][0]
            if pin == "SCD":
                found.append((instance, net, trail))
            elif depth < 8 and re.match(r"sg13g2_(buf|inv|dly)", master):
                output = layout.net_of.get((instance, "X")) or layout.net_of.get((instance, "Y"))
                if output:
                    found.extend(next_flops(output, depth + 1, trail + (instance,)))
        return found

    chains = {}
    for port in sorted(layout.ports):
        index = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not index:
            continue
        net = layout.net_of.get(("PIN", port))
        chain = []
        while net:
            found = next_flops(net)
            if len(found) != 1:
                if found:
                    fail(f"scan chain {index.group(1)} forks at {net}")
                break
            flop, feed, trail = found[0]
            if trail and any(re.match(r"sg13g2_inv", layout.components[t][0]) for t in trail) and \
                    sum(1 for t in trail if re.match(r"sg13g2_inv", layout.components[t][0])) % 2:
                fail(f"scan chain {index.group(1)} inverts before {flop}")
            chain.append({"flop": flop, "feed": feed})
            net = layout.net_of.get((flop, "Q"))
        chains[int(index.group(1))] = chain
    return chains


# CONE AND BINDING

def cone_ports(cut, layout, choice, places_json):
    """The ports file of the mapped cone, with the chosen register spares' pins as outside pins."""
    ports = {"module": cut["module"], "inputs": {}, "outputs": {}, "cells": {}, "instances": {},
             "cells_view": "none"}
    for port, data in cut["inputs"].items():
        ports["inputs"][port] = {"net": port, "pins": [list(split(data["near"]))]}
    for port, data in cut["outputs"].items():
        ports["outputs"][port] = {"net": port, "pins": [list(split(pin)) for pin in data["loads"]]}
    for register, data in cut["registers"].items():
        spare = choice[register]
        ports["inputs"][data["q"]] = {"net": data["q"], "pins": [[spare, "Q"]]}
        ports["outputs"][data["d"]] = {"net": data["d"], "pins": [[spare, "D"]]}
    Path(places_json).write_text(json.dumps(ports, indent=1) + "\n")
    return ports


def bind_cone(cut, mapped, liberty, places, spares, choice, work):
    ports_path = Path(work) / "cone_ports.json"
    cone_ports(cut, places, choice, ports_path)
    cone = adequacy.Cone(ports_path, mapped, liberty, places)
    free = [spare for spare in spares if spare["name"] not in choice.values()]
    binding = adequacy.bind([cone], free, PASSES)[cone.name]
    if len(binding) != len(cone.cells):
        fail(f"{len(cone.cells) - len(binding)} cells of the cone found no free spare")
    return cone, binding


# PLAN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--free", help="print the lines of this spare list whose spares the layout leaves free, and stop")
    parser.add_argument("--spares")
    parser.add_argument("--cut")
    parser.add_argument("--mapped")
    parser.add_argument("--liberty")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--work")
    parser.add_argument("--edits")
    parser.add_argument("--json")
    args = parser.parse_args()
    if args.free:
        free_spares(args.free, args.def_file)
        return
    missing = [name for name in ("spares", "cut", "mapped", "liberty", "lef", "work", "edits", "json")
               if getattr(args, name) is None]
    if missing:
        parser.error("the plan needs --" + ", --".join(missing))

    liberty = adequacy.read_liberty(args.liberty)
    macros = adequacy.read_lef(args.lef)
    cut = json.loads(Path(args.cut).read_text())
    layout = Layout(args.def_file)
    wanted = set(layout.components) | set(layout.ports)
    places = adequacy.Places(args.def_file, macros, wanted, "spare_")
    spares = [spare for spare in adequacy.list_spares(args.spares, macros, places)
              if spare["name"] not in places.used]
    flops = [spare for spare in spares if spare["role"] == "dff"]
    combinational = [spare for spare in spares if spare["role"] != "dff"]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # EXISTING NETS
    inputs = {}
    for port, data in cut["inputs"].items():
        net = layout.net_of.get(split(data["driver"])) or fail(f"no net on {data['driver']}")
        if split(data["near"]) not in layout.nets[net]:
            fail(f"{data['near']} is not on {net}, which {data['driver']} drives")
        inputs[port] = net
    outputs = {}
    for port, data in cut["outputs"].items():
        outputs[port] = [(pin, layout.net_of.get(split(pin)) or fail(f"{pin} is on no net")) for pin in data["loads"]]

    # REGISTERS
    # Each register takes one of the free spare flops nearest the outside pins that its cone reads or
    # feeds; every pairing of those candidates is bound and the one with the least new wire is kept.
    def outside_points(register):
        if register == "held":
            names = ["pipeline_busy", "dump_wait", "result_busy", "scan_start"]
        else:
            names = ["scan_start", "winner_load", "res37_old"]
        return [pin_point(layout, macros, *split(cut["inputs"][name]["near"])) for name in names]

    candidates = {}
    for register in cut["registers"]:
        point = adequacy.mean(outside_points(register))
        candidates[register] = sorted(flops, key=lambda spare: (distance(spare["centre"], point), spare["name"]))[
            :CANDIDATE_FLOPS]
    best = None
    registers = sorted(cut["registers"])
    for picks in itertools.product(*(candidates[register] for register in registers)):
        if len({spare["name"] for spare in picks}) < len(picks):
            continue
        choice = {register: spare["name"] for register, spare in zip(registers, picks)}
        cone, binding = bind_cone(cut, args.mapped, liberty, places, combinational, choice, work)
        nets = new_nets(cut, cone, binding, choice, inputs, outputs, layout, macros)
        length = sum(net["added_um"] for net in nets.values())
        if best is None or (length, sorted(choice.items())) < best[0]:
            best = ((length, sorted(choice.items())), choice, cone, binding, nets)
    _, choice, cone, binding, nets = best

    # CLOCK LEAVES AND SCAN ENABLES
    clock_leaves, enables = {}, {}
    for net, pins in layout.nets.items():
        sinks = [pin for pin in pins if pin[1] == "CLK"]
        if re.fullmatch(r"clknet_leaf_\d+_clk", net) and sinks:
            clock_leaves[net] = pins
        if any(pin[1] == "SCE" for pin in pins) and not net.startswith("spare_"):
            enables[net] = pins
    registers_out = {}
    used_leaves, used_enables = Counter(), Counter()
    for register in registers:
        spare = choice[register]

        def pick(pool, pin, used):
            point = pin_point(layout, macros, spare, pin)
            best_net = None
            for net, pins in pool.items():
                loads = len(pins) - 1 + used[net]
                if loads + 1 > FANOUT:
                    continue
                reach = min(distance(point, pin_point(layout, macros, *end)) for end in pins)
                if best_net is None or (reach, net) < best_net[0]:
                    best_net = ((reach, net), net, loads)
            if best_net is None:
                fail(f"no net with a free load for {spare}/{pin}")
            used[best_net[1]] += 1
            return {"net": best_net[1], "loads_before": best_net[2], "reach_um": round(best_net[0][0], 1)}

        registers_out[register] = {"spare": spare, "rtl": cut["registers"][register]["rtl"],
                                   "clock": pick(clock_leaves, "CLK", used_leaves),
                                   "scan_enable": pick(enables, "SCE", used_enables)}

    # SCAN
    # Each register joins the chain where it adds the least wire, between two flops that follow each
    # other. Then, while two clk chains differ by more than one flop, the flop of the longest chain
    # that moves into the shortest with the least added wire moves.
    chains = scan_chains(layout, liberty, macros)
    ring = max(chains)
    clock_chains = [index for index in sorted(chains) if index != ring]
    before = {index: len(chains[index]) for index in sorted(chains)}
    order = {index: [entry["flop"] for entry in chains[index]] for index in clock_chains}
    point = {}

    def where(flop):
        if flop not in point:
            point[flop] = centre(layout, macros, flop)
        return point[flop]

    def insert_cost(sequence, flop):
        best_cost = None
        for position in range(1, len(sequence)):
            a, b = sequence[position - 1], sequence[position]
            cost = distance(where(a), where(flop)) + distance(where(flop), where(b)) - distance(where(a), where(b))
            if best_cost is None or cost < best_cost[0]:
                best_cost = (cost, position)
        return best_cost

    new_flops = set(choice.values())

    def best_move(sequences, source, target):
        """The flop of one chain that moves into another with the least added wire, taken among the
        flops that lie within BORDER_UM of a flop of the other chain."""
        grid = defaultdict(list)
        for flop in sequences[target]:
            x, y = where(flop)
            grid[(int(x // BORDER_UM), int(y // BORDER_UM))].append(flop)
        found = None
        for position in range(1, len(sequences[source]) - 1):
            flop = sequences[source][position]
            if flop in new_flops:
                continue
            x, y = where(flop)
            cell = (int(x // BORDER_UM), int(y // BORDER_UM))
            near = [other for dx in (-1, 0, 1) for dy in (-1, 0, 1) for other in grid.get((cell[0] + dx, cell[1] + dy), [])
                    if distance(where(other), (x, y)) <= BORDER_UM]
            if not near:
                continue
            p, s = sequences[source][position - 1], sequences[source][position + 1]
            saved = distance(where(p), where(flop)) + distance(where(flop), where(s)) - distance(where(p), where(s))
            cost, at = insert_cost(sequences[target], flop)
            if found is None or (abs(cost - saved), flop) < (abs(found[0]), found[1]):
                found = (cost - saved, flop, position, at)
        return found

    def balance(sequences):
        """Moves flops from the longest chain to the shortest along the cheapest path of neighbouring
        chains, until no two chains differ by more than one flop."""
        moves = []
        while max(len(sequences[index]) for index in clock_chains) - \
                min(len(sequences[index]) for index in clock_chains) > 1:
            top = max(len(sequences[index]) for index in clock_chains)
            low = min(len(sequences[index]) for index in clock_chains)
            edges = {}
            for source in clock_chains:
                for target in clock_chains:
                    if source != target:
                        move = best_move(sequences, source, target)
                        if move is not None:
                            edges[(source, target)] = MOVE_UM + max(move[0], 0.0)
            paths = {index: (0.0, [index]) for index in clock_chains if len(sequences[index]) == top}
            settled = {}
            while paths:
                chain = min(paths, key=lambda index: (paths[index][0], index))
                cost, path = paths.pop(chain)
                settled[chain] = (cost, path)
                for (source, target), edge in edges.items():
                    if source == chain and target not in settled and len(sequences[target]) < top:
                        if target not in paths or cost + edge < paths[target][0]:
                            paths[target] = (cost + edge, path + [target])
            ends = [settled[index] for index in clock_chains if index in settled and len(sequences[index]) == low]
            if not ends:
                fail("no path of neighbouring chains balances the scan chains")
            _, path = min(ends)
            for source, target in zip(path, path[1:]):
                added, flop, position, at = best_move(sequences, source, target)
                sequences[source].pop(position)
                sequences[target].insert(at, flop)
                moves.append({"flop": flop, "from_chain": source, "to_chain": target,
                              "after": sequences[target][at - 1], "before": sequences[target][at + 1],
                              "added_um": round(added, 1)})
        return moves

    # Each register tries the three chains where it adds the least wire; the pair of choices whose
    # splices and moves add the least wire in all is kept.
    options = {}
    for register in registers:
        flop = choice[register]
        options[register] = sorted((*insert_cost(order[index], flop), index) for index in clock_chains)[:3]
    best_plan = None
    for picks in itertools.product(*(options[register] for register in registers)):
        sequences = {index: list(order[index]) for index in clock_chains}
        splices = []
        for register, (_, _, index) in zip(registers, picks):
            flop = choice[register]
            cost, position = insert_cost(sequences[index], flop)
            sequences[index].insert(position, flop)
            splices.append({"flop": flop, "chain": index, "after": sequences[index][position - 1],
                            "before": sequences[index][position + 1], "added_um": round(cost, 1)})
        moves = balance(sequences)
        total = sum(item["added_um"] for item in splices) + sum(MOVE_UM + abs(item["added_um"]) for item in moves)
        if best_plan is None or total < best_plan[0]:
            best_plan = (total, sequences, splices, moves)
    _, order, splices, moves = best_plan
    after = {index: len(order[index]) for index in clock_chains}
    after[ring] = before[ring]

    # EDITS
    # One line an edit: disconnect INSTANCE PIN, net NAME (created), connect INSTANCE PIN NET. The
    # scan edits follow from comparing each chain's new order with the old one.
    edits = []
    disconnected = set()

    def rewire(instance, pin, net):
        if (instance, pin) in layout.net_of and (instance, pin) not in disconnected:
            edits.append(("disconnect", instance, pin))
            disconnected.add((instance, pin))
        edits.append(("connect", instance, pin, net))

    created = []
    for name, data in nets.items():
        if data["new"]:
            created.append(name)
    for name in created:
        edits.append(("net", name))
    for name, data in nets.items():
        for instance, pin in data["pins"]:
            if (instance, pin) in data.get("existing_pins", set()):
                continue
            rewire(instance, pin, name)
    for register in registers:
        spare = choice[register]
        rewire(spare, "CLK", registers_out[register]["clock"]["net"])
        rewire(spare, "SCE", registers_out[register]["scan_enable"]["net"])
    old_next, feed_of = {}, {}
    for index in clock_chains:
        for position, entry in enumerate(chains[index]):
            feed_of[entry["flop"]] = entry["feed"]
            if position:
                old_next[chains[index][position - 1]["flop"]] = entry["flop"]
    new_flops = {choice[register]: PREFIX + cut["registers"][register]["q"] for register in registers}

    def scan_source(flop):
        if flop in new_flops:
            return new_flops[flop]
        if flop in old_next:
            return feed_of[old_next[flop]]
        return layout.net_of.get((flop, "Q")) or fail(f"{flop} has no output net")

    scan_edits = []
    for index in clock_chains:
        old = [entry["flop"] for entry in chains[index]]
        old_previous = {flop: (old[position - 1] if position else None) for position, flop in enumerate(old)}
        for position, flop in enumerate(order[index]):
            previous = order[index][position - 1] if position else None
            if flop not in new_flops and old_previous.get(flop, "-") == previous:
                continue
            if previous is None:
                fail(f"chain {index} would start on another flop")
            source = scan_source(previous)
            rewire(flop, "SCD", source)
            scan_edits.append({"chain": index, "flop": flop, "after": previous, "scan_data_from": source,
                               "leg_um": round(distance(where(previous), where(flop)), 1)})
        if order[index][-1] != old[-1]:
            fail(f"chain {index} would end on another flop; the scan_out ports keep their drivers")
    touched = Counter((edit[1], edit[2]) for edit in edits if edit[0] == "connect")
    twice = [f"{instance}/{pin}" for (instance, pin), count in touched.items() if count > 1]
    if twice:
        fail(f"pins connected twice: {', '.join(twice)}")

    Path(args.edits).write_text("".join(" ".join(edit) + "\n" for edit in edits))

    # FIGURES
    bound = []
    for name in cone.order:
        spare = binding[name]
        connections = adequacy.target(cone, name, binding, {})
        bound.append({"cell": name, "master": cone.cells[name]["master"], "spare": spare["name"],
                      "cluster": spare["cluster"], "spare_um": [round(v, 2) for v in spare["centre"]],
                      "distance_um": round(distance(spare["centre"], connections), 1)})
    for register in registers:
        spare = next(s for s in flops if s["name"] == choice[register])
        registers_out[register]["spare_um"] = [round(v, 2) for v in spare["centre"]]
        registers_out[register]["cluster"] = spare["cluster"]
    scan_um = sum(item["added_um"] for item in splices) + sum(item["added_um"] for item in moves)
    clock_um = sum(data["clock"]["reach_um"] + data["scan_enable"]["reach_um"] for data in registers_out.values())
    logic_um = sum(net["added_um"] for net in nets.values())
    ties = sorted({layout.net_of[(instance, pin)] for _, instance, pin in
                   [edit for edit in edits if edit[0] == "disconnect"]
                   if layout.net_of[(instance, pin)].startswith("spare_")})
    changed = sorted({edit[3] for edit in edits if edit[0] == "connect"} |
                     {layout.net_of[(edit[1], edit[2])] for edit in edits if edit[0] == "disconnect"})
    summary = {"def": args.def_file, "spares": args.spares, "cut": args.cut, "mapped": args.mapped,
               "registers": registers_out, "cells": bound,
               "nets": {name: {key: value for key, value in data.items() if key != "existing_pins"}
                        for name, data in nets.items()},
               "splices": splices, "moves": moves, "chains_before": before, "chains_after": after,
               "scan_edits": scan_edits,
               "wire_um": {"logic": round(logic_um, 1), "scan": round(scan_um, 1), "clock_and_enable": round(clock_um, 1),
                           "total": round(logic_um + scan_um + clock_um, 1)},
               "changed_nets": changed, "tie_nets_losing_loads": ties,
               "edits": len(edits)}
    Path(args.json).write_text(json.dumps(summary, indent=1, default=list) + "\n")
    for item in bound:
        print(f"fix_plan: {item['cell']:5s} {item['master']:16s} -> {item['spare']:24s} {item['distance_um']:6.1f} um")
    for register, data in registers_out.items():
        print(f"fix_plan: {data['rtl']:22s} -> {data['spare']:24s} clock {data['clock']['net']} "
              f"({data['clock']['loads_before']} loads, {data['clock']['reach_um']} um), scan enable "
              f"{data['scan_enable']['net']} ({data['scan_enable']['loads_before']} loads, {data['scan_enable']['reach_um']} um)")
    for item in splices:
        print(f"fix_plan: {item['flop']} into chain {item['chain']} after {item['after']}, +{item['added_um']} um")
    for item in moves:
        print(f"fix_plan: {item['flop']} from chain {item['from_chain']} to {item['to_chain']}, {item['added_um']:+} um")
    print(f"fix_plan: chains {' '.join(str(after[index]) for index in sorted(after))} "
          f"(before {' '.join(str(before[index]) for index in sorted(before))})")
    print(f"fix_plan: new wire {logic_um:.1f} um logic, {scan_um:.1f} um scan, {clock_um:.1f} um clock and scan enable; "
          f"{len(changed)} nets change pins, {len(ties)} of them tie nets; {len(edits)} edits")


def free_spares(spares, def_file):
    """A spare is in use when a pin of it is on a net other than its own cluster's tie nets."""
    layout = Layout(def_file)
    used = set()
    for net, pins in layout.nets.items():
        for instance, _ in pins:
            if instance.startswith("spare_") and not re.fullmatch(r"spare_c\d+_\d+_(lo|hi)_\d+", net):
                used.add(instance)
    lines = Path(spares).read_text().splitlines()
    listed = {line.split()[0] for line in lines if line.strip()}
    unknown = sorted(used - listed)
    if unknown:
        fail(f"{def_file} uses spares that {spares} does not list: {', '.join(unknown)}")
    for line in lines:
        if line.strip() and line.split()[0] not in used:
            print(line)
    print(f"fix_plan: {len(used)} spares in use, {len(listed) - len(used)} free", file=sys.stderr)


def new_nets(cut, cone, binding, choice, inputs, outputs, layout, macros):
    """Every net that the cone's cells and registers join: new nets for the cone's own and the
    registers' nets, and the existing nets that they read or now drive, with the wire each adds."""
    nets = {}

    def entry(name, new, existing):
        if name not in nets:
            nets[name] = {"new": new, "pins": [], "existing_pins": set(existing), "before": list(existing)}
        return nets[name]

    port_net = {}
    for port, net in inputs.items():
        port_net[port] = net
    for port in outputs:
        port_net[port] = PREFIX + port
    for register, data in cut["registers"].items():
        port_net[data["q"]] = PREFIX + data["q"]
        port_net[data["d"]] = PREFIX + data["d"]

    def net_name(net):
        return port_net.get(net, PREFIX + net)

    for name in cone.order:
        spare = binding[name]["name"]
        for pin, net in cone.cells[name]["inputs"] + cone.cells[name]["outputs"]:
            real = net_name(net)
            existing = layout.nets[real] if real in layout.nets else []
            entry(real, real not in layout.nets, existing)["pins"].append((spare, pin))
    for register, data in cut["registers"].items():
        entry(PREFIX + data["q"], True, [])["pins"].append((choice[register], "Q"))
        entry(PREFIX + data["d"], True, [])["pins"].append((choice[register], "D"))
    for port, loads in outputs.items():
        for pin, _ in loads:
            entry(PREFIX + port, True, [])["pins"].append(adequacy_split(pin))
    for name, data in nets.items():
        after = [pin_point(layout, macros, *pin) for pin in data["before"]] + \
                [pin_point(layout, macros, *pin) for pin in data["pins"]]
        old = [pin_point(layout, macros, *pin) for pin in data["before"]]
        if data["new"]:
            data["added_um"] = round(hpwl(after), 1)
        else:
            # A new load joins an existing net at its nearest pin.
            data["added_um"] = round(sum(min(distance(pin_point(layout, macros, *pin), point) for point in old)
                                         for pin in data["pins"]), 1)
        data["loads_after"] = len(data["before"]) + len(data["pins"]) - 1
        if data["loads_after"] > FANOUT:
            fail(f"{name} would drive {data['loads_after']} loads")
    return nets


def adequacy_split(pin):
    return split(pin)


if __name__ == "__main__":
    main()
