import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as db

LAYER_NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 14: "pSD", 16: "DigiBnd", 25: "SRAM", 31: "NWell",
               63: "TEXT", 99: "Recog", 8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3",
               49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
               133: "TopVia2", 134: "TopMetal2", 189: "prBoundary"}
CHIP_LAYERS = {133, 134}
BOUNDARY_LAYER = 189


def read_keepout(path):
    text = Path(path).read_text()
    if path.endswith(".json"):
        keepout = json.loads(text)["keepout"]
    else:
        keepout = re.search(r"^set plan_keepout \{([^}]*)\}", text, re.MULTILINE).group(1).split()
    keepout = [float(value) for value in keepout]
    if len(keepout) != 4 or keepout[0] >= keepout[2] or keepout[1] >= keepout[3]:
        raise ValueError(f"{path} gives no keep-out rectangle")
    return keepout


def label(info):
    name = LAYER_NAMES.get(info.layer)
    return f"{info.layer}/{info.datatype} {name}" if name else f"{info.layer}/{info.datatype}"


def in_keepout(iterator, keepout):
    shape = iterator.shape()
    if shape.is_text():
        point = shape.text.transformed(iterator.trans()).trans.disp
        return keepout.left < point.x < keepout.right and keepout.bottom < point.y < keepout.top
    polygon = shape.polygon
    if polygon is None:
        return shape.bbox().transformed(iterator.trans()).overlaps(keepout)
    return not (db.Region(polygon.transformed(iterator.trans())) & db.Region(keepout)).is_empty()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--top")
    args = parser.parse_args()

    misses = []
    try:
        keepout_um = read_keepout(args.plan)
        layout = db.Layout()
        layout.read(args.gds)
        tops = [cell for cell in layout.top_cells() if args.top in (None, cell.name)]
        if len(tops) != 1:
            raise ValueError(f"{len(tops)} top cells match, {[cell.name for cell in layout.top_cells()]}")
    except Exception as error:
        print(f"check_gds_keepout: MISS cannot read {args.gds} or {args.plan}: {error}")
        print("check_gds_keepout: FAIL")
        return 1
    top = tops[0]
    keepout = db.DBox(*keepout_um).to_itype(layout.dbu)
    print(f"check_gds_keepout: {args.gds}, top cell {top.name}, {top.dbbox()}, keep-out {db.DBox(*keepout_um)}")

    # LAYERS OF THE CHIP
    layers = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                               layout.get_info(index).datatype))
    chip = [index for index in layers if layout.get_info(index).layer in CHIP_LAYERS]
    for index in chip:
        info = layout.get_info(index)
        count = 0
        cells = set()
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            cells.add(layout.cell(shapes.cell_index()).name)
            shapes.next()
        print(f"check_gds_keepout: {label(info)}: {count} shapes in the block")
        if count:
            misses.append(f"{count} shapes on {label(info)}, in {', '.join(sorted(cells)[:5])}")
    if not chip:
        print("check_gds_keepout: no TopVia2 or TopMetal2 layer in the GDS")

    # KEEP-OUT
    # The top cell's own boundary spans the die, so it is the one shape let into the keep-out.
    for index in layers:
        info = layout.get_info(index)
        count = 0
        cells = set()
        shapes = top.begin_shapes_rec_overlapping(index, keepout)
        while not shapes.at_end():
            own_boundary = info.layer == BOUNDARY_LAYER and shapes.cell_index() == top.cell_index()
            if not own_boundary and in_keepout(shapes, keepout):
                count += 1
                cells.add(layout.cell(shapes.cell_index()).name)
            shapes.next()
        print(f"check_gds_keepout: {label(info)}: {count} shapes in the keep-out")
        if count:
            misses.append(f"{count} shapes on {label(info)} in the keep-out, in {', '.join(sorted(cells)[:5])}")

    for line in misses:
        print(f"check_gds_keepout: MISS {line}")
    print(f"check_gds_keepout: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
