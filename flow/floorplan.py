#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# OUTLINE
TARGET_UTILIZATION = 0.46          # (cells + macros) / (core - keep-out)
ASPECT = 1.3                       # die width over height
DIE_MARGIN_X = 10.08               # core to die edge, room for pins and the ends of the grid
DIE_MARGIN_Y = 11.34               # three rows, since the core starts on the row grid
FROZEN_CORE = (2125.92, 1629.18)   # core width and height in um, fixed at RTL freeze (run r09)
KEEPOUT_WIDTH = 0.2                # of the die width, at the east edge
KEEPOUT_HEIGHT = 0.25              # of the die height, at the north edge

# ARRAY
WEST_MARGIN = 24.96                # standard cells west of the array, for vertical routes
HUB_WIDTH = 150.0                  # largest hub strip between the two columns
HUB_LEAST = 60.0                   # smaller than this and the outline is wrong
BACK_GAP = 2 * ROW_HEIGHT          # between the backs of two pairs in a column
BAND_LEAST = 60.0                  # band above the array for the ring and its synchronizers
INPUT_WIDTH = 200.0                # the input stage at the west end of slice 0's channel, held off
INPUT_INSET = 0.25                 # the SRAM pin edges by this share of the channel's height

# CHANNELS
CHANNEL_DENSITY = 0.55             # local density after the clock tree and repair
TREE_AND_REPAIR = 1.25             # tie buffers at unused SRAM pins, repair, the clock tree and hold cells
HOLD_PINS_PER_MACRO = 73           # short SRAM inputs that each get about one delay cell
HOLD_CELL = "sg13g2_dlygate4sd3_1"

# GLOBAL ROUTING GRID
GCELL = 7.2                        # the global router's cell, 15 Metal2 pitches from the die origin
PIN_EDGE_SLACK = 1.5               # a pin edge may lie this far past a cell line, on the macro's side
MOUTH = GCELL                      # cell-free strip where a corridor opens onto the hub's fences

# Macro i of the plan: slice i // 2, the lower (mirrored) one of a pair is even.
COLUMN_OF_SLICE = {0: 0, 1: 0, 2: 1, 3: 1}
ROW_OF_SLICE = {0: 0, 1: 1, 2: 0, 3: 1}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


def read_instances(netlist, masters):
    """Yields (master, instance name) for every cell of the flat netlist."""
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        found = pattern.match(line)
        if found and found.group(1) in masters:
            yield found.group(1), found.group(2).lstrip("\\")




def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 3)


def measure(netlist, sizes):
    """Cell area and the growth by scan flops of each top-level instance, from the cells' names."""
    cells = {"total": 0.0, "macros": 0.0, "modules": {}, "scan": {}, "sram": []}
    for master, name in read_instances(netlist, sizes):
        width, height = sizes[master]
        area = width * height
        if master == SRAM:
            cells["macros"] += area
            cells["sram"].append(name)
            continue
        cells["total"] += area
        module = name.split(".")[0] if "." in name else ""
        cells["modules"][module] = cells["modules"].get(module, 0.0) + area
        cells["scan"][module] = cells["scan"].get(module, 0.0) + scan_growth(master, area, sizes)
    return cells


def scan_growth(master, area, sizes):
    if not master.startswith("sg13g2_df"):
        return 0.0
    twin = master.replace("sg13g2_d", "sg13g2_sd", 1)
    return sizes[twin][0] * sizes[twin][1] - area if twin in sizes else 0.0


def solve_outline(needed):
    """Die height at which the needed area fills the core less the keep-out to the target."""
    def utilization(die_height):
        die_width = ASPECT * die_height
        core_width = die_width - 2 * DIE_MARGIN_X
        core_height = die_height - 2 * DIE_MARGIN_Y
        keepout = (KEEPOUT_WIDTH * die_width - DIE_MARGIN_X) * (KEEPOUT_HEIGHT * die_height - DIE_MARGIN_Y)
        return needed / (core_width * core_height - keepout)

    low, high = 100.0, 10000.0
    for _ in range(100):
        middle = (low + high) / 2
        if utilization(middle) > TARGET_UTILIZATION:
            low = middle
        else:
            high = middle
    return high


def plan(netlist, lefs):
    sizes = read_lef_sizes(lefs)
    macro_width, macro_height = sizes[SRAM]
    cells = measure(netlist, sizes)
    if len(cells["sram"]) != 8:
        sys.exit(f"floorplan: expected 8 instances of {SRAM}, found {len(cells['sram'])}")

    # Outline
    # Derived from the synthesized area until RTL freeze; from then on the outline stays as frozen.
    if FROZEN_CORE:
        core_width, core_height = FROZEN_CORE
    else:
        die_height = solve_outline(cells["total"] + cells["macros"])
        core_width = snap_up(ASPECT * die_height - 2 * DIE_MARGIN_X, SITE_WIDTH)
        core_height = snap_up(die_height - 2 * DIE_MARGIN_Y, ROW_HEIGHT)
    die = [0.0, 0.0, round(core_width + 2 * DIE_MARGIN_X, 3), round(core_height + 2 * DIE_MARGIN_Y, 3)]
    core = [DIE_MARGIN_X, DIE_MARGIN_Y, round(DIE_MARGIN_X + core_width, 3), round(DIE_MARGIN_Y + core_height, 3)]
    keepout = [snap((1 - KEEPOUT_WIDTH) * die[2], 0.005),
               snap((1 - KEEPOUT_HEIGHT) * die[3], 0.005), die[2], die[3]]
    core_area = core_width * core_height
    keepout_in_core = (core[2] - keepout[0]) * (core[3] - keepout[1])
    utilization = (cells["total"] + cells["macros"]) / (core_area - keepout_in_core)

    # Channels
    # Slice 0's channel also holds the input stage at its west end.
    hold_cells = 2 * HOLD_PINS_PER_MACRO * sizes[HOLD_CELL][0] * sizes[HOLD_CELL][1]
    residents = {index: [f"g_slice[{index}]"] for index in range(4)}
    residents[0].append("u_input")
    channel = {}
    for index, modules in residents.items():
        own = sum(cells["modules"].get(module, 0.0) + cells["scan"].get(module, 0.0) for module in modules)
        grown = (own + hold_cells) * TREE_AND_REPAIR
        channel[index] = snap_up(grown / CHANNEL_DENSITY / macro_width, ROW_HEIGHT)
    row_channel = [max(channel[index] for index in channel if ROW_OF_SLICE[index] == row) for row in (0, 1)]

    # Columns and hub
    west = snap_up(core[0] + WEST_MARGIN, SITE_WIDTH)
    # The east column is snapped down, so that rounding never pushes it into the keep-out.
    east_column = snap_down(min(west + macro_width + HUB_WIDTH, keepout[0] - macro_width), SITE_WIDTH)
    hub = east_column - west - macro_width
    if hub < HUB_LEAST:
        sys.exit(f"floorplan: the hub would be {hub:.1f} um wide; the array does not fit west of the keep-out")
    column_x = [west, east_column]
    array_east = column_x[1] + macro_width

    # Pairs, bottom up: lower macro mirrored, channel, upper macro, then the backs' gap.
    # Each pin edge is moved up onto a line of the global-routing grid, or left where it lies just past
    # one on the macro's side, so that the grid cell that holds the pin wires lies wholly in the channel.
    # A cell cut in half by a pin edge kept a third of its tracks and overflowed (run r09).
    pair_y = []
    upper_y = []
    y = core[1]
    for row in (0, 1):
        top_of_lower = y + macro_height
        past_line = top_of_lower - math.floor(top_of_lower / GCELL + 1e-9) * GCELL
        if past_line > PIN_EDGE_SLACK:
            y += GCELL - past_line
        pair_y.append(round(y, 3))
        upper = snap_up(y + macro_height + row_channel[row] - core[1], ROW_HEIGHT) + core[1]
        short_of_line = math.ceil(upper / GCELL - 1e-9) * GCELL - upper
        if short_of_line > PIN_EDGE_SLACK:
            upper += short_of_line
        upper_y.append(round(upper, 3))
        y = upper + macro_height
        if row == 0:
            y += BACK_GAP
    array_top = round(y, 3)
    if core[3] - array_top < BAND_LEAST:
        sys.exit(f"floorplan: the array reaches {array_top:.1f} um, leaving no band under the core top {core[3]:.1f} um")

    slots = {}
    channels = {}
    for index in range(4):
        x = column_x[COLUMN_OF_SLICE[index]]
        bottom = pair_y[ROW_OF_SLICE[index]]
        upper = upper_y[ROW_OF_SLICE[index]]
        slots[f"{index} low"] = [x, round(bottom, 3), "MX"]
        slots[f"{index} high"] = [x, round(upper, 3), "R0"]
        channels[index] = [x, round(bottom + macro_height, 3), round(x + macro_width, 3), round(upper, 3)]

    gaps = []
    for x in column_x:
        top_of_first = slots["0 high"][1] + macro_height
        gaps.append([x, round(top_of_first, 3), round(x + macro_width, 3), round(top_of_first + BACK_GAP, 3)])

    hub_box = [round(column_x[0] + macro_width, 3), core[1], column_x[1], array_top]

    # Corridors: the hub and the west strip between the two rows of channels, flanked by macros on
    # both sides. They carry every wire from one row of slices to the other and hold no cells.
    between = [round(slots["0 high"][1], 3), round(slots["1 low"][1] + macro_height, 3)]
    corridors = [[hub_box[0], round(between[0] - MOUTH, 3), hub_box[2], round(between[1] + MOUTH, 3)],
                 [core[0], between[0], west, between[1]]]

    # The result stage takes the hub below the corridor, next to the res_ pins, and the energy stage
    # the hub above it. Spread over both rows, their own wires filled the corridor.
    # Both fences stop a grid cell short of the corridor, where the corridor's wires turn into the
    # channels: result cells at the corridor's mouth left one track of overflow there (run r09).
    result_box = [hub_box[0], hub_box[1], hub_box[2], round(between[0] - MOUTH, 3)]
    energy_box = [hub_box[0], round(between[1] + MOUTH, 3), hub_box[2], hub_box[3]]
    inset = INPUT_INSET * (channels[0][3] - channels[0][1])
    input_box = [core[0], round(channels[0][1] + inset, 3), snap(channels[0][0] + INPUT_WIDTH, SITE_WIDTH),
                 round(channels[0][3] - inset, 3)]

    # Pin regions: edge and span in die coordinates.
    pins = {
        "corr_": ["left", channels[0][1], channels[0][3]],
        "clk": ["left", channels[0][3], channels[1][1]],
        "rst_n": ["left", channels[0][3], channels[1][1]],
        "res_": ["bottom", hub_box[0], hub_box[2]],
        "scan_": ["bottom", round(array_east + 10, 3), round(core[2] - 10, 3)],
        "ring_": ["top", core[0], round(die[2] / 2, 3)],
    }

    return {
        "die": die,
        "core": core,
        "keepout": keepout,
        "utilization": round(utilization, 4),
        "cell_area": round(cells["total"], 1),
        "macro_area": round(cells["macros"], 1),
        "module_area": {module: round(area, 1) for module, area in sorted(cells["modules"].items())},
        "scan_growth": {module: round(area, 1) for module, area in sorted(cells["scan"].items())},
        "hold_cells_per_slice": round(hold_cells, 1),
        "channel_height": [row_channel[0], row_channel[1]],
        "channels": {str(index): box for index, box in channels.items()},
        "hub": hub_box,
        "guides": {
            "input_stage": {"modules": ["u_input"], "box": input_box},
            "result_stage": {"modules": ["u_result"], "box": result_box},
            "energy_stage": {"modules": ["u_energy"], "box": energy_box},
        },
        "hub_width": round(hub_box[2] - hub_box[0], 3),
        "array": [west, core[1], round(array_east, 3), array_top],
        "back_gaps": gaps,
        "corridors": corridors,
        "slots": slots,
        "macro_size": [macro_width, macro_height],
        "pins": pins,
    }


def write_tcl(result, path):
    lines = [
        f"set plan_die {{{' '.join(map(str, result['die']))}}}",
        f"set plan_core {{{' '.join(map(str, result['core']))}}}",
        f"set plan_keepout {{{' '.join(map(str, result['keepout']))}}}",
        f"set plan_hub {{{' '.join(map(str, result['hub']))}}}",
        "set plan_guides [dict create]",
        f"set plan_array {{{' '.join(map(str, result['array']))}}}",
        "set plan_back_gaps {" + " ".join("{" + " ".join(map(str, box)) + "}" for box in result["back_gaps"]) + "}",
        "set plan_corridors {" + " ".join("{" + " ".join(map(str, box)) + "}" for box in result["corridors"]) + "}",
        "set plan_channels [dict create]",
    ]
    for index, box in result["channels"].items():
        lines.append(f"dict set plan_channels {index} {{{' '.join(map(str, box))}}}")
    for name, guide in result["guides"].items():
        lines.append(f"dict set plan_guides {name} {{{{{' '.join(guide['modules'])}}} {{{' '.join(map(str, guide['box']))}}}}}")
    lines.append("set plan_slots [dict create]")
    for key, (x, y, orient) in result["slots"].items():
        lines.append(f"dict set plan_slots {{{key}}} {{{x} {y} {orient}}}")
    lines.append("set plan_pins [dict create]")
    for prefix, (edge, start, end) in result["pins"].items():
        lines.append(f"dict set plan_pins {prefix} {{{edge} {start} {end}}}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    result = plan(args.netlist, args.lef)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    die, core = result["die"], result["core"]
    (out / "outline.mk").write_text(
        f"export DIE_AREA = {' '.join(map(str, die))}\n"
        f"export CORE_AREA = {' '.join(map(str, core))}\n")
    write_tcl(result, out / "plan.tcl")
    (out / "plan.json").write_text(json.dumps(result, indent=2) + "\n")

    print(f"die {die[2]:.2f} x {die[3]:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    print(f"cells {result['cell_area']:.0f} um2, macros {result['macro_area']:.0f} um2, "
          f"utilization {100 * result['utilization']:.2f}% of the core less the keep-out")
    print(f"channels {result['channel_height'][0]:.2f} and {result['channel_height'][1]:.2f} um, "
          f"hub {result['hub_width']:.2f} um, array top {result['array'][3]:.2f} um")


if __name__ == "__main__":
    main()
