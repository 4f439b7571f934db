"""Spare-cell clusters for metal-only fixes, planned from a routed layout's placed cells."""
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

PREFIX = "spare_"
PITCH_UM = 140.0
REACH_UM = 100.0

# TEMPLATE
# A copy holds the gates that releases 1.1 and 1.2 used most, XOR and XNOR at the share that release
# 1.1's cone needs. A cluster takes one to three copies by the cells in its bin, and one set of the
# rarer cells, the flop and a buffer of the clock tree's master beside it.
COPY = [("xor2", "sg13g2_xor2_1", 2), ("xnor2", "sg13g2_xnor2_1", 2), ("nand2", "sg13g2_nand2_1", 2),
        ("nor2", "sg13g2_nor2_1", 2)]
SET = [("inv", "sg13g2_inv_1", 1), ("a21oi", "sg13g2_a21oi_1", 1), ("o21ai", "sg13g2_o21ai_1", 1),
       ("buf2", "sg13g2_buf_2", 1), ("mux2", "sg13g2_mux2_1", 1), ("dff", "sg13g2_sdfrbpq_1", 1),
       ("clkbuf", "sg13g2_buf_8", 1)]
COPY_CELLS = [(25, 0), (150, 1), (450, 2), (math.inf, 3)]
TIE_FANOUT = 8
TIE_HIGH = {("sg13g2_sdfrbpq_1", "RESET_B")}
TIES = {"lo": "sg13g2_tielo", "hi": "sg13g2_tiehi"}


def read_lef_inputs(path):
    """Input pins and widths of the library's cells."""
    inputs = defaultdict(list)
    widths = {}
    macro = pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            widths[macro] = float(words[1])
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin and words[1] == "INPUT":
            inputs[macro].append(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return inputs, widths


def read_def(path):
    """Standard cells (not fill, not macros) and fenced regions of a DEF."""
    units = None
    cells = []
    regions = {}
    section = None
    component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    region = re.compile(r"^\s*- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("REGIONS"):
                section = "regions"
            elif line.startswith("END "):
                if section == "components":
                    break
                section = None
            elif section == "components":
                match = component.match(line)
                if match and not match.group(2).startswith(("sg13g2_fill", "RM_")):
                    cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
            elif section == "regions":
                match = region.match(line)
                if match:
                    regions[match.group(1)] = [int(value) for value in match.group(2, 3, 4, 5)]
    if units is None or not cells:
        sys.exit(f"spare_plan: no units or no cells read from {path}")
    return units, cells, regions


def copies_for(count):
    return next(copies for limit, copies in COPY_CELLS if count < limit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--plan", required=True, help="the floorplan's plan.json (core, corridors, keep-out)")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--margin", type=float, default=0.0,
                        help="um of the reach kept for the shift of a cluster's mean when it is placed")
    args = parser.parse_args()

    inputs, widths = read_lef_inputs(args.cell_lef)
    units, cells, regions = read_def(args.def_file)
    floorplan = json.loads(Path(args.plan).read_text())
    core_x, core_y = floorplan["core"][0], floorplan["core"][1]
    for _, master, _ in COPY + SET:
        if not inputs.get(master):
            sys.exit(f"spare_plan: no input pins of {master} in {args.cell_lef}")

    # BINS
    bins = defaultdict(list)
    for name, master, x, y in cells:
        if name.startswith(PREFIX):
            sys.exit(f"spare_plan: the layout already holds {name}")
        width = widths.get(master, 0.0)
        centre = (x / units + width / 2, y / units + 1.89)
        bins[(int((centre[0] - core_x) // PITCH_UM), int((centre[1] - core_y) // PITCH_UM))].append(centre)

    # CLUSTERS
    clusters = []
    for key in sorted(bins):
        members = bins[key]
        centre = [sum(point[0] for point in members) / len(members), sum(point[1] for point in members) / len(members)]
        name = f"c{key[0]:02d}_{key[1]:02d}"
        copies = copies_for(len(members))
        spares = []
        for kind, master, count in [(kind, master, count * copies) for kind, master, count in COPY] + SET:
            for index in range(count):
                spares.append({"name": f"{PREFIX}{name}_{kind}_{index}", "master": master, "role": kind})
        pins = {"lo": [], "hi": []}
        for spare in spares:
            for pin in inputs[spare["master"]]:
                pins["hi" if (spare["master"], pin) in TIE_HIGH else "lo"].append([spare["name"], pin])
        ties = []
        for level in ("lo", "hi"):
            for index in range(math.ceil(len(pins[level]) / TIE_FANOUT)):
                tie = f"{PREFIX}{name}_tie{level}_{index}"
                loads = pins[level][index * TIE_FANOUT:(index + 1) * TIE_FANOUT]
                ties.append({"name": tie, "master": TIES[level], "role": f"tie{level}",
                             "net": f"{PREFIX}{name}_{level}_{index}", "loads": loads})
        clusters.append({"name": name, "bin": list(key), "cells_in_bin": len(members), "copies": copies,
                         "centre_um": [round(value, 3) for value in centre], "fence": None,
                         "spares": spares, "ties": ties})

    # PLACEMENT ALLOWANCE
    # Placed in the free sites around its centre, a cluster's mean moves by a few um. With a margin, a
    # cell farther than the reach less the margin from every centre pulls its own bin's centre toward
    # it until it lies at that distance.
    limit = REACH_UM - args.margin
    if args.margin > 0:
        by_bin = {tuple(cluster["bin"]): cluster for cluster in clusters}
        for key in sorted(bins):
            for x, y in bins[key]:
                if min(math.hypot(x - c["centre_um"][0], y - c["centre_um"][1]) for c in clusters) <= limit:
                    continue
                own = by_bin[key]
                cx, cy = own["centre_um"]
                scale = (limit - 0.01) / math.hypot(x - cx, y - cy)
                own["centre_um"] = [round(x + (cx - x) * scale, 3), round(y + (cy - y) * scale, 3)]
                print(f"spare_plan: {own['name']} moves {math.hypot(own['centre_um'][0] - cx, own['centre_um'][1] - cy):.1f} um"
                      f" toward the cell at {x:.1f} {y:.1f}")

    # FENCES
    for cluster in clusters:
        for region_name, box in regions.items():
            if box[0] <= cluster["centre_um"][0] * units <= box[2] and box[1] <= cluster["centre_um"][1] * units <= box[3]:
                cluster["fence"] = region_name

    # COVERAGE
    farthest = 0.0
    for key, members in bins.items():
        for x, y in members:
            nearest = min(math.hypot(x - cluster["centre_um"][0], y - cluster["centre_um"][1]) for cluster in clusters)
            farthest = max(farthest, nearest)
    if farthest > limit:
        sys.exit(f"spare_plan: a cell lies {farthest:.1f} um from the nearest cluster, over {limit} um")

    spare_count = sum(len(cluster["spares"]) for cluster in clusters)
    tie_count = sum(len(cluster["ties"]) for cluster in clusters)
    by_master = defaultdict(int)
    for cluster in clusters:
        for cell in cluster["spares"] + cluster["ties"]:
            by_master[cell["master"]] += 1
    summary = {"pitch_um": PITCH_UM, "origin_um": [core_x, core_y], "reach_um": REACH_UM,
               "farthest_cell_um": round(farthest, 1), "placed_cells": len(cells), "clusters": len(clusters),
               "spares": spare_count, "ties": tie_count, "cells_added": spare_count + tie_count,
               "tie_nets": tie_count, "by_master": dict(sorted(by_master.items())),
               "copies": {str(copies): sum(1 for cluster in clusters if cluster["copies"] == copies) for _, copies in COPY_CELLS}}
    if args.margin > 0:
        summary["margin_um"] = args.margin
    Path(args.json).write_text(json.dumps({"summary": summary, "clusters": clusters}, indent=1) + "\n")

    # STAGE INPUT
    lines = []
    for cluster in clusters:
        x, y = (round(value * units) for value in cluster["centre_um"])
        lines.append(f"cluster {cluster['name']} {x} {y} {cluster['fence'] or '-'}")
        for cell in cluster["spares"] + cluster["ties"]:
            lines.append(f"cell {cell['name']} {cell['master']} {cluster['name']}")
        for tie in cluster["ties"]:
            lines.append(f"net {tie['net']} {tie['name']} " + " ".join(f"{inst}/{pin}" for inst, pin in tie["loads"]))
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    print(f"spare_plan: {len(clusters)} clusters at a pitch of {PITCH_UM:.0f} um, {spare_count} spares and "
          f"{tie_count} ties ({spare_count + tie_count} cells, {100.0 * (spare_count + tie_count) / len(cells):.1f}% "
          f"of {len(cells)} placed cells), every cell within {farthest:.1f} um of a cluster centre")
    print("spare_plan: " + ", ".join(f"{count} {master}" for master, count in sorted(by_master.items())))
    for cluster in clusters:
        print(f"spare_plan: {cluster['name']} at {cluster['centre_um'][0]:7.1f} {cluster['centre_um'][1]:7.1f}"
              f" {cluster['cells_in_bin']:4d} cells, {cluster['copies']} copies, {len(cluster['spares'])} spares,"
              f" {len(cluster['ties'])} ties{', fence ' + cluster['fence'] if cluster['fence'] else ''}")


if __name__ == "__main__":
    main()
