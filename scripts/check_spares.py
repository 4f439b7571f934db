import argparse
import json
import math
import sys
from collections import defaultdict
from pathlib import Path

PREFIX = "spare_"
RADIUS_UM = 60.0
TIE_FANOUT = 8
TIE_HIGH_PINS = {"RESET_B"}
TIE_ROLES = {"tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"}
PLACED = ("PLACED", "FIRM", "LOCKED")
BIN_DBU = 20000
SUPPLY = ("POWER", "GROUND")
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
FLIPPED = {"R0": False, "MY": False, "MX": True, "R180": True}
ITEMS = ["plan", "places", "overlaps", "fences", "supplies", "ties", "outputs", "reach"]
CLOCK_PIN = "CLK"
SCAN_ENABLE_PIN = "SCE"
SCAN_DATA_PIN = "SCD"


class Check:
    def __init__(self):
        self.misses = defaultdict(list)
        self.notes = []

    def expect(self, item, condition, message):
        if not condition:
            self.misses[item].append(message)
        return condition

    def note(self, message):
        self.notes.append(message)

    def count(self):
        return sum(len(misses) for misses in self.misses.values())


def box_of(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def bins(box):
    for x in range(box[0] // BIN_DBU, (box[2] - 1) // BIN_DBU + 1):
        for y in range(box[1] // BIN_DBU, (box[3] - 1) // BIN_DBU + 1):
            yield x, y


def read_places(path):
    """spares.txt: NAME MASTER CLUSTER ROLE X_UM Y_UM ORIENT, and the lines that could not be read."""
    places, errors = {}, []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if len(words) != 7 or words[6] not in DEF_ORIENT.values():
                raise ValueError
            name, master, cluster, role = words[:4]
            place = {"master": master, "cluster": cluster, "role": role, "x": float(words[4]),
                     "y": float(words[5]), "orient": words[6]}
        except ValueError:
            errors.append(f"{Path(path).name} line {number} cannot be read: {line.strip()}")
            continue
        if name in places:
            errors.append(f"{Path(path).name} line {number} repeats {name}")
        places[name] = place
    return places, errors


def read_plan(path):
    """Clusters, and each planned cell with its cluster, master, role and, for a tie, net and loads."""
    plan = json.loads(Path(path).read_text())
    summary = plan["summary"]
    clusters = {}
    cells = {}
    loads = {}
    for cluster in plan["clusters"]:
        clusters[cluster["name"]] = {"centre": tuple(cluster["centre_um"]), "fence": cluster["fence"],
                                     "spares": [cell["name"] for cell in cluster["spares"]],
                                     "ties": [tie["name"] for tie in cluster["ties"]]}
        for cell in cluster["spares"]:
            cells[cell["name"]] = {"cluster": cluster["name"], "master": cell["master"], "role": cell["role"]}
        for tie in cluster["ties"]:
            cells[tie["name"]] = {"cluster": cluster["name"], "master": tie["master"], "role": tie["role"],
                                  "net": tie["net"], "loads": [tuple(load) for load in tie["loads"]]}
            for load in tie["loads"]:
                loads[tuple(load)] = tie["name"]
    return summary, clusters, cells, loads


def read_used(path):
    """Spares that a fix plan binds, each with the nets that the plan puts its pins on, and the spares that
    it binds more than once."""
    fix = json.loads(Path(path).read_text())
    used = {}
    repeated = []
    for entry in list(fix["registers"].values()) + fix["cells"]:
        if entry["spare"] in used:
            repeated.append(entry["spare"])
        used[entry["spare"]] = {}
    for register in fix["registers"].values():
        used[register["spare"]][CLOCK_PIN] = register["clock"]["net"]
        used[register["spare"]][SCAN_ENABLE_PIN] = register["scan_enable"]["net"]
    for edit in fix["scan_edits"]:
        if edit["flop"] in used:
            used[edit["flop"]][SCAN_DATA_PIN] = edit["scan_data_from"]
    for net, entry in fix["nets"].items():
        for inst, pin in entry["pins"]:
            if inst in used:
                used[inst][pin] = net
    return used, repeated


# PLAN
def check_plan(check, summary, clusters, cells):
    spares = sum(len(cluster["spares"]) for cluster in clusters.values())
    ties = sum(len(cluster["ties"]) for cluster in clusters.values())
    check.expect("plan", summary["clusters"] == len(clusters) and summary["spares"] == spares
                 and summary["ties"] == ties and summary["cells_added"] == len(cells),
                 f"plan summary gives {summary['clusters']} clusters, {summary['spares']} spares and "
                 f"{summary['ties']} ties, its clusters hold {len(clusters)}, {spares} and {ties}")
    for name, cell in cells.items():
        check.expect("plan", name.startswith(f"{PREFIX}{cell['cluster']}_"),
                     f"plan cell {name} does not carry its cluster's name")
        if cell["role"] in TIE_ROLES:
            check.expect("plan", cell["master"] == TIE_ROLES[cell["role"]], f"plan tie {name} is {cell['master']}")
            check.expect("plan", len(cell["loads"]) <= TIE_FANOUT,
                         f"plan tie {name} has {len(cell['loads'])} loads, over {TIE_FANOUT}")


def check_used_plan(check, used, repeated, cells, selected):
    for name in sorted(set(repeated)):
        check.expect("used", False, f"the fix plan binds {name} more than once")
    for name in sorted(used):
        cell = cells.get(name)
        if not check.expect("used", cell is not None and cell["role"] not in TIE_ROLES,
                            f"the fix plan binds {name}, which is no spare of the plan"):
            continue
        if cell["cluster"] not in selected:
            check.note(f"used spare {name} belongs to an unchecked cluster")


# PLACES
def check_places(check, block, rows, clusters, cells, selected, places, radius):
    unit = block.getDbUnitsPerMicron()
    found = {}
    farthest = (0.0, None)
    for cluster_name in selected:
        cluster = clusters[cluster_name]
        planned = (cluster["centre"][0] * unit, cluster["centre"][1] * unit)
        for name in cluster["spares"] + cluster["ties"]:
            cell = cells[name]
            inst = block.findInst(name)
            if not check.expect("places", inst is not None, f"{name} is not in the layout"):
                continue
            master = inst.getMaster().getName()
            check.expect("places", master == cell["master"], f"{name} is {master}, the plan has {cell['master']}")
            status = inst.getPlacementStatus()
            if not check.expect("places", status in PLACED, f"{name} is {status}, not placed"):
                continue
            found[name] = inst
            x, y = inst.getLocation()
            orient = inst.getOrient()
            width = inst.getMaster().getWidth()
            on_site = False
            for row in rows.get(y, []):
                origin_x = row.getOrigin()[0]
                last = origin_x + (row.getSiteCount() - 1) * row.getSpacing()
                if origin_x <= x <= last and (x - origin_x) % row.getSpacing() == 0 and \
                        x + width <= last + row.getSite().getWidth():
                    on_site = True
                    check.expect("places", orient in FLIPPED and FLIPPED[orient] == FLIPPED.get(row.getOrient()),
                                 f"{name} is {DEF_ORIENT[orient]} in row {row.getName()} of "
                                 f"{DEF_ORIENT[row.getOrient()]}")
                    break
            check.expect("places", on_site, f"{name} at ({x / unit:.3f}, {y / unit:.3f}) is not on the site grid of a row")
            middle = centre(box_of(inst))
            distance = math.hypot(middle[0] - planned[0], middle[1] - planned[1]) / unit
            if distance > farthest[0]:
                farthest = (distance, name)
            check.expect("places", distance <= radius,
                         f"{name} lies {distance:.1f} um from its cluster's centre, over {radius:.0f} um")

            place = places.get(name)
            if not check.expect("places", place is not None, f"{name} is not in the spare list"):
                continue
            wanted = {"master": master, "cluster": cell["cluster"], "role": cell["role"], "orient": DEF_ORIENT[orient]}
            for key, value in wanted.items():
                check.expect("places", place[key] == value, f"spare list gives {name} {key} {place[key]}, not {value}")
            check.expect("places", round(place["x"] * unit) == x and round(place["y"] * unit) == y,
                         f"spare list gives {name} at ({place['x']:.3f}, {place['y']:.3f}), the layout at "
                         f"({x / unit:.3f}, {y / unit:.3f})")

    extra = [inst.getName() for inst in block.getInsts()
             if inst.getName().startswith(PREFIX) and inst.getName() not in cells]
    check.expect("places", not extra, f"{len(extra)} spare cells are not in the plan: {', '.join(sorted(extra)[:5])}")
    listed = [name for name, place in places.items() if name not in cells]
    check.expect("places", not listed, f"the spare list has {len(listed)} cells that the plan lacks: "
                 f"{', '.join(sorted(listed)[:5])}")
    unchecked = sum(1 for name in places if name in cells and cells[name]["cluster"] not in selected)
    if unchecked:
        check.note(f"{unchecked} lines of the spare list belong to unchecked clusters")
    return found, farthest


# OVERLAPS AND FENCES
def check_overlaps(check, block, found, floorplan):
    unit = block.getDbUnitsPerMicron()
    boxes = {name: box_of(inst) for name, inst in found.items()}
    index = defaultdict(list)
    for name, box in boxes.items():
        for key in bins(box):
            index[key].append(name)
    reported = set()
    for inst in block.getInsts():
        other = inst.getName()
        box = box_of(inst)
        for key in bins(box):
            for name in index.get(key, []):
                pair = tuple(sorted((name, other)))
                if name == other or pair in reported or not overlaps(boxes[name], box):
                    continue
                reported.add(pair)
                kind = "the macro" if inst.getMaster().isBlock() else "the cell"
                check.expect("overlaps", False, f"{name} overlaps {kind} {other} ({inst.getMaster().getName()})")

    areas = [(f"corridor {number}", box) for number, box in enumerate(floorplan["corridors"])]
    areas.append(("the keep-out", floorplan["keepout"]))
    areas = [(label, tuple(round(value * unit) for value in box)) for label, box in areas]
    areas += [(f"placement blockage at ({blockage.getBBox().xMin() / unit:.2f}, {blockage.getBBox().yMin() / unit:.2f})",
               (blockage.getBBox().xMin(), blockage.getBBox().yMin(), blockage.getBBox().xMax(), blockage.getBBox().yMax()))
              for blockage in block.getBlockages() if not blockage.isSoft()]
    for name, box in boxes.items():
        for label, area in areas:
            check.expect("overlaps", not overlaps(box, area), f"{name} lies in {label}")


def check_fences(check, block, found, clusters, cells):
    regions = {region.getName(): [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in region.getBoundaries()]
               for region in block.getRegions()}
    for name, inst in found.items():
        fence = clusters[cells[name]["cluster"]]["fence"]
        box = box_of(inst)
        group = inst.getGroup()
        group_region = group.getRegion().getName() if group is not None and group.getRegion() is not None else None
        if fence:
            if not check.expect("fences", fence in regions, f"{name}: fence {fence} is not a region of the layout"):
                continue
            check.expect("fences", any(contains(boundary, box) for boundary in regions[fence]),
                         f"{name} lies outside its fence {fence}")
            check.expect("fences", group is not None and fence in (group.getName(), group_region),
                         f"{name} is not a member of fence {fence}'s group")
        else:
            inside = [region for region, boundaries in regions.items() if any(overlaps(box, b) for b in boundaries)]
            check.expect("fences", not inside, f"{name} has no fence but lies in {', '.join(inside)}")
            check.expect("fences", group is None, f"{name} has no fence but is a member of group {group and group.getName()}")


# TIES AND OUTPUTS
def driven(net):
    """True when the net is driven by one cell output or by an input port."""
    if net is None or net.getSigType() in SUPPLY:
        return False
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    return len(drivers) + len(ports) == 1


def on_tie(net, cells, tie_nets):
    if net is None:
        return False
    drivers = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
    return net.getName() in tie_nets or any(driver in cells and cells[driver]["role"] in TIE_ROLES for driver in drivers)


def check_tied(check, name, pin, net, cell, cells, loads):
    """One spare input on the tie of its cluster that the plan gives it."""
    role = "tiehi" if pin in TIE_HIGH_PINS else "tielo"
    planned = loads.get((name, pin))
    check.expect("ties", planned is not None and cells[planned]["role"] == role,
                 f"the plan ties {name}/{pin} to {planned}, not a {role} of its cluster")
    drivers = [other for other in (net.getITerms() if net else []) if other.isOutputSignal()]
    driver = drivers[0].getInst().getName() if len(drivers) == 1 and not net.getBTerms() else None
    if not check.expect("ties", driver is not None, f"input {name}/{pin} is on "
                        f"{'net ' + net.getName() if net else 'no net'}, not driven by one tie"):
        return
    owner = cells.get(driver)
    check.expect("ties", owner is not None and owner["role"] == role and owner["cluster"] == cell["cluster"],
                 f"input {name}/{pin} is driven by {driver}, not by a {role} of {cell['cluster']}")
    check.expect("ties", driver == planned, f"input {name}/{pin} is on {driver}'s net, the plan has {planned}")


def check_used(check, name, inst, cells, loads, tie_nets, planned_nets):
    """A spare that the fix binds: signal inputs off every tie, outputs loaded, the reset on its tie-high, and
    each pin on the net that the fix plan gives it."""
    cell = cells[name]
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if iterm.getSigType() in SUPPLY:
            continue
        if iterm.isOutputSignal():
            connected = net is not None and (net.getBTerms() or len(net.getITerms()) > 1)
            check.expect("used", connected, f"output {name}/{pin} of a used spare drives nothing")
        elif pin in TIE_HIGH_PINS:
            check_tied(check, name, pin, net, cell, cells, loads)
        elif iterm.isInputSignal():
            if not check.expect("used", not on_tie(net, cells, tie_nets),
                                f"input {name}/{pin} of a used spare is still on tie net {net and net.getName()}"):
                continue
            check.expect("used", driven(net), f"input {name}/{pin} of a used spare is on "
                         f"{'net ' + net.getName() if net else 'no net'}, not driven by one output or port")
        wanted = planned_nets.get(pin)
        if wanted is not None:
            check.expect("used", net is not None and net.getName().replace("\\", "") == wanted,
                         f"{name}/{pin} is on {net.getName() if net else 'no net'}, the fix plan has {wanted}")


def check_ties(check, block, found, clusters, cells, loads, selected, used=None):
    largest = 0
    fixing = used is not None
    used = used or {}
    for cluster_name in selected:
        for tie_name in clusters[cluster_name]["ties"]:
            tie = cells[tie_name]
            inst = found.get(tie_name)
            if inst is None:
                continue
            # Used spares take their pins off the tie nets, all but the flops' resets.
            expected = {load for load in tie["loads"] if load[0] not in used or load[1] in TIE_HIGH_PINS}
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            net = outputs[0].getNet() if len(outputs) == 1 else None
            if net is None and fixing and not expected:
                continue
            if not check.expect("ties", net is not None, f"tie {tie_name} drives no net"):
                continue
            check.expect("ties", net.getName() == tie["net"], f"tie {tie_name} drives {net.getName()}, not {tie['net']}")
            check.expect("ties", not net.getBTerms(), f"tie net {net.getName()} reaches a port")
            pins = set()
            for iterm in net.getITerms():
                if iterm == outputs[0]:
                    continue
                other = iterm.getInst().getName()
                pin = iterm.getMTerm().getName()
                owner = cells.get(other)
                if not check.expect("ties", iterm.isInputSignal() and owner is not None and owner["role"] not in TIE_ROLES
                                    and owner["cluster"] == cluster_name,
                                    f"tie net {net.getName()} holds {other}/{pin}, not a spare input of {cluster_name}"):
                    continue
                pins.add((other, pin))
            largest = max(largest, len(pins))
            check.expect("ties", len(pins) <= TIE_FANOUT, f"tie net {net.getName()} has {len(pins)} loads, over {TIE_FANOUT}")
            missing = sorted(expected - pins)
            check.expect("ties", not missing, f"tie net {net.getName()} lacks {', '.join('/'.join(load) for load in missing[:4])}")

    tie_nets = {cell["net"] for cell in cells.values() if cell["role"] in TIE_ROLES}
    for name, inst in found.items():
        cell = cells[name]
        for iterm in inst.getITerms():
            if iterm.getSigType() in SUPPLY:
                net = iterm.getNet()
                check.expect("supplies", net is not None and net.getSigType() == iterm.getSigType(),
                             f"{name}/{iterm.getMTerm().getName()} is not on a {iterm.getSigType().lower()} net")
        if cell["role"] in TIE_ROLES:
            continue
        if name in used:
            check_used(check, name, inst, cells, loads, tie_nets, used[name])
            continue
        wired = []
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if iterm.getSigType() in SUPPLY:
                continue
            if iterm.isOutputSignal():
                connected = net is not None and (net.getBTerms() or len(net.getITerms()) > 1)
                if not check.expect("outputs", not connected, f"output {name}/{pin} is on net {net and net.getName()}"):
                    wired.append(f"{pin} drives {net.getName()}")
            elif iterm.isInputSignal():
                check_tied(check, name, pin, net, cell, cells, loads)
                if net is not None and not on_tie(net, cells, tie_nets):
                    wired.append(f"{pin} on {net.getName()}")
        if fixing:
            check.expect("used", not wired, f"{name} is wired but the fix plan does not use it: {', '.join(wired)}")
    return largest


# REACH
def check_reach(check, block, found, clusters, cells, selected, reach):
    unit = block.getDbUnitsPerMicron()
    members = defaultdict(list)
    for name, inst in found.items():
        members[cells[name]["cluster"]].append(centre(box_of(inst)))
    centres = {}
    for name, cluster in clusters.items():
        points = members[name]
        if points:
            centres[name] = (sum(x for x, _ in points) / len(points) / unit, sum(y for _, y in points) / len(points) / unit)
        elif name not in selected:
            centres[name] = cluster["centre"]
    unchecked = len(clusters) - len(selected)
    if unchecked:
        check.note(f"reach: the {unchecked} unchecked clusters count at their planned centres")
    check.expect("reach", centres, "no cluster has a placed spare")
    if not centres:
        return (0.0, None, None)

    farthest = (0.0, None, None)
    beyond = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.getName().startswith(PREFIX) or master.isFiller() or master.isBlock() or not master.isCore():
            continue
        x, y = centre(box_of(inst))
        x, y = x / unit, y / unit
        distance, nearest = min((math.hypot(x - point[0], y - point[1]), name) for name, point in centres.items())
        if distance > reach:
            beyond += 1
        if distance > farthest[0]:
            farthest = (distance, inst.getName(), nearest)
    check.expect("reach", beyond == 0, f"{beyond} cells lie over {reach:.0f} um from every cluster, the farthest "
                 f"{farthest[1]} at {farthest[0]:.1f} um from {farthest[2]}")
    return farthest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--radius", type=float, default=RADIUS_UM)
    parser.add_argument("--clusters", help="comma-separated clusters, to check a partial layout")
    parser.add_argument("--used", help="fix plan whose registers and cells bind spares")
    args = parser.parse_args()

    import odb

    for path in [args.def_file, args.plan, args.spares, args.floorplan, *args.lef, *([args.used] if args.used else [])]:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            print(f"check_spares: FAIL, {path} is missing or empty")
            return 1

    check = Check()
    summary, clusters, cells, loads = read_plan(args.plan)
    floorplan = json.loads(Path(args.floorplan).read_text())
    selected = list(clusters)
    if args.clusters:
        selected = [name for name in args.clusters.split(",") if name]
        unknown = [name for name in selected if name not in clusters]
        if unknown:
            print(f"check_spares: FAIL, the plan has no cluster {', '.join(unknown)}")
            return 1
        check.note(f"only {len(selected)} of {len(clusters)} clusters checked: {', '.join(selected)}")
    places, errors = read_places(args.spares)
    for error in errors:
        check.expect("places", False, error)
    used = repeated = None
    if args.used:
        used, repeated = read_used(args.used)

    db = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), args.def_file)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or not block.getInsts():
        print(f"check_spares: FAIL, {args.def_file} holds no placed design")
        return 1
    rows = defaultdict(list)
    for row in block.getRows():
        rows[row.getOrigin()[1]].append(row)

    check_plan(check, summary, clusters, cells)
    if used is not None:
        check_used_plan(check, used, repeated, cells, selected)
    found, farthest_spare = check_places(check, block, rows, clusters, cells, selected, places, args.radius)
    check_overlaps(check, block, found, floorplan)
    check_fences(check, block, found, clusters, cells)
    largest_tie = check_ties(check, block, found, clusters, cells, loads, selected, used)
    farthest_cell = check_reach(check, block, found, clusters, cells, selected, summary["reach_um"])

    # SUMMARY
    by_master = defaultdict(int)
    for inst in found.values():
        by_master[inst.getMaster().getName()] += 1
    spares = sum(1 for name in found if cells[name]["role"] not in TIE_ROLES)
    placed = len({cells[name]["cluster"] for name in found})
    check.note(f"{placed} of {len(selected)} clusters placed, {spares} spares and {len(found) - spares} ties: "
               + ", ".join(f"{count} {master}" for master, count in sorted(by_master.items())))
    if used is not None:
        bound = [name for name in found if name in used]
        flops = sum(1 for name in bound if cells[name]["role"] == "dff")
        check.note(f"{len(bound)} spares used by the fix plan ({flops} flops, {len(bound) - flops} gates), "
                   f"{spares - len(bound)} free")
    if farthest_spare[1]:
        check.note(f"farthest spare {farthest_spare[1]} at {farthest_spare[0]:.1f} um from its planned centre "
                   f"(radius {args.radius:.0f} um), largest tie net {largest_tie} loads")
    check.note(f"farthest cell {farthest_cell[1]} at {farthest_cell[0]:.1f} um from its nearest cluster "
               f"{farthest_cell[2]} (reach {summary['reach_um']:.0f} um)")
    for line in check.notes:
        print(f"check_spares: {line}")
    for item in ITEMS + (["used"] if used is not None else []):
        misses = check.misses.get(item, [])
        print(f"check_spares: {item}: {'PASS' if not misses else f'FAIL, {len(misses)} misses'}")
        for line in misses[:20]:
            print(f"check_spares: MISS {line}")
        if len(misses) > 20:
            print(f"check_spares: MISS and {len(misses) - 20} more")
    print(f"check_spares: {'FAIL' if check.count() else 'PASS'}, {check.count()} misses")
    return 1 if check.count() else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"check_spares: FAIL, {type(error).__name__}: {error}")
        sys.exit(2)
