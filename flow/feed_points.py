#!/usr/bin/env python3
"""Feed points of the supply: where the chip's TopMetal2 straps cross the block's TopMetal1 pins."""
import argparse
import re
import sys
from pathlib import Path

# CHIP GRID
# The chip runs horizontal TopMetal2 straps across the block, each net every TOP_PITCH um, the two
# nets half a pitch apart, and drops a via wherever a strap crosses a TopMetal1 strap of its net.
TOP_PITCH = 151.2
TOP_OFFSET = {"VDD": 37.8, "VSS": 37.8 + TOP_PITCH / 2}
SOURCE_SIZE = 2.2                   # the TopMetal1 strap's width
SUPPLY_VOLTS = {"VDD": 1.2, "VSS": 0.0}


def read_straps(def_file):
    """{net: [(x, y_low, y_high), ...]} of the vertical TopMetal1 wires, in microns."""
    text = Path(def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        if net not in SUPPLY_VOLTS:
            continue
        pattern = r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)"
        for width, x0, y0, x1, y1 in re.findall(pattern, block):
            if x1 not in ("*", x0):
                continue
            low, high = sorted((int(y0), int(y1)))
            straps.setdefault(net, []).append((int(x0) / units, low / units, high / units))
    return straps, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    straps, _ = read_straps(args.def_file)
    missing = [net for net in SUPPLY_VOLTS if not straps.get(net)]
    if missing:
        sys.exit(f"feed_points: no TopMetal1 straps of {', '.join(missing)} in {args.def_file}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    toml = [f"# TopMetal2 straps every {TOP_PITCH} um for each net, VDD from y = {TOP_OFFSET['VDD']} um"]
    for net, volts in SUPPLY_VOLTS.items():
        top = max(high for _, _, high in straps[net])
        rows = []
        y = TOP_OFFSET[net]
        while y <= top:
            rows.append(round(y, 3))
            y += TOP_PITCH
        points = sorted({(round(x, 3), y) for x, low, high in straps[net] for y in rows
                         if low + SOURCE_SIZE / 2 <= y <= high - SOURCE_SIZE / 2})
        if not points:
            sys.exit(f"feed_points: no TopMetal2 strap crosses a TopMetal1 strap of {net}")
        (out / f"{net}.vsrc").write_text("".join(f"{x}, {y}, {SOURCE_SIZE}, {volts}\n" for x, y in points))
        toml.append(f"sources.{net} = [" + ", ".join(f'["TopMetal1", {x}, {y}]' for x, y in points) + "]")
        print(f"feed_points: {net}: {len(points)} points on {len(straps[net])} TopMetal1 straps and {len(rows)} TopMetal2 rows")
    (out / "sources.toml").write_text("\n".join(toml) + "\n")


if __name__ == "__main__":
    main()
