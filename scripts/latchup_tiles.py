"""The kit's latch-up rules LU.c and LU.c1 on the final GDS, tile by tile.

Flat over the whole block these two rules did not finish in three hours, so the layout is cut into
tiles with a border wider than the rules' 6 um reach, each tile is checked on its own, and only the
markers inside a tile's own core count. Run with the Python that has the klayout module.
"""
import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RULES = ("LU.c", "LU.c1")
BORDER_UM = 20.0


def rule_deck(kit_deck, out):
    """The kit's deck with its layer derivations and only the blocks of RULES, as a run-time copy."""
    lines = Path(kit_deck).read_text().splitlines()
    first = next((i for i, line in enumerate(lines) if line.startswith("-> ")), None)
    footer = next((i for i, line in enumerate(lines) if line.startswith('puts("Number of DRC errors')), None)
    if first is None or footer is None:
        sys.exit(f"latchup_tiles: cannot find the rules or the footer in {kit_deck}")
    blocks = []
    for rule in RULES:
        end = next((i for i, line in enumerate(lines) if f'.output("{rule}",' in line), None)
        if end is None:
            sys.exit(f"latchup_tiles: {kit_deck} has no rule {rule}")
        start = end
        while start > first and not lines[start].lstrip().startswith("-> "):
            start -= 1
        blocks += lines[start:end + 1]
    Path(out).write_text("\n".join(lines[:first] + blocks + lines[footer:]) + "\n")


def cut(gds, folder, size):
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    die = top.dbbox()
    tiles = []
    for i in range(math.ceil(die.width() / size)):
        for j in range(math.ceil(die.height() / size)):
            core = db.DBox(die.left + i * size, die.bottom + j * size,
                           min(die.left + (i + 1) * size, die.right), min(die.bottom + (j + 1) * size, die.top))
            name = f"tile_{i:02d}_{j:02d}"
            clipped = layout.clip(top.cell_index(), core.enlarged(BORDER_UM, BORDER_UM).to_itype(layout.dbu))
            target = db.Layout()
            target.dbu = layout.dbu
            target.create_cell(top.name).copy_tree(layout.cell(clipped))
            target.write(str(folder / f"{name}.gds"))
            tiles.append((name, core))
    return top.name, tiles


def markers(report):
    """(rule, x, y) of each marker's first point in a KLayout report database."""
    text = Path(report).read_text()
    found = []
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        rule = re.search(r"<category>'?([^<']+)'?</category>", item)
        point = re.search(r"<value>\w+: \(?\(?(-?[\d.]+),(-?[\d.]+)", item)
        if not rule or not point:
            sys.exit(f"latchup_tiles: cannot read a marker in {report}")
        found.append((rule.group(1), float(point.group(1)), float(point.group(2))))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True, help="the kit's sg13g2_maximal.drc")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tile", type=float, default=250.0)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    deck = work / "latchup.drc"
    rule_deck(args.deck, deck)
    top, tiles = cut(args.gds, work, args.tile)

    def check(tile):
        name, _ = tile
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={work / (name + '.gds')}",
                   "-rd", f"report={work / (name + '.lyrdb')}", "-rd", f"topcell={top}", "-rd", f"top_cell={top}",
                   "-rd", "threads=1", "-rd", "thr=1", "-rd", "run_mode=flat", "-rd", "no_recommended=false",
                   "-rd", f"log={work / (name + '.log')}"]
        with open(work / f"{name}.out", "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
        text = (work / f"{name}.out").read_text()
        ran = all(re.search(rf"^Rule {re.escape(rule)}: \d+ error", text, re.M) for rule in RULES)
        return name, result.returncode == 0 and ran and (work / f"{name}.lyrdb").is_file()

    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(check, tiles))
    failed = [name for name, ok in results if not ok]
    counts = {rule: 0 for rule in RULES}
    places = []
    for name, core in tiles:
        if name in failed:
            continue
        for rule, x, y in markers(work / f"{name}.lyrdb"):
            if core.left <= x < core.right and core.bottom <= y < core.top:
                counts[rule] = counts.get(rule, 0) + 1
                places.append(f"{rule} at ({x:.3f}, {y:.3f}) in {name}")
    for place in places[:40]:
        print(f"latchup_tiles: MARKER {place}")
    for rule, count in counts.items():
        print(f"latchup_tiles: {rule}: {count} markers")
    for name in failed:
        print(f"latchup_tiles: {name} did not run to the end, see {work / (name + '.out')}")
    verdict = "FAIL" if failed or places else "PASS"
    print(f"latchup_tiles: {verdict}, {len(tiles)} tiles of {args.tile:g} um with a {BORDER_UM:g} um border, "
          f"{len(failed)} not run, {len(places)} markers")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
