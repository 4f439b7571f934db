"""Goals of the spare-cell release, from the spare plan, release 1.2's sign-off figures and the kit's Liberty."""
import argparse
import json
import math
import re
import sys
from pathlib import Path

# Release 1.2's layout (runs r19 and r20) moved the wires of 51 untouched nets beside its 154 new
# cells placed among existing cells.
PUSHED_NETS = 51
PUSHED_CELLS = 154


def read_leakage(path):
    """Leakage of each cell in watts."""
    text = Path(path).read_text()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
    scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}.get(unit.group(1) if unit else "")
    if scale is None:
        sys.exit(f"spare_goals: no leakage unit in {path}")
    leakage = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*\n(.*?)\n\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)",
                             text, re.S):
        if "cell (" in match.group(2) or "cell(" in match.group(2):
            continue
        leakage[match.group(1)] = float(match.group(3)) * scale
    return leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True, help="release 1.2's sign-off report.json")
    parser.add_argument("--liberty", required=True, help="cells at the power check's corner")
    parser.add_argument("--margin-pct", type=float, required=True)
    args = parser.parse_args()

    summary = json.loads(Path(args.plan).read_text())["summary"]
    figures = json.loads(Path(args.report).read_text()).get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"spare_goals: no power figure in {args.report}")
    leakage = read_leakage(args.liberty)

    spare_leakage = 0.0
    for master, count in summary["by_master"].items():
        if master not in leakage:
            sys.exit(f"spare_goals: no leakage of {master} in {args.liberty}")
        spare_leakage += count * leakage[master]
    cells = summary["cells_added"]
    pushed = math.ceil(cells * PUSHED_NETS / PUSHED_CELLS)
    base = figures["power_mw"]
    power = (base + spare_leakage * 1e3) * (1 + args.margin_pct / 100)

    print(f"spare_goals: cells_added {cells} ({summary['spares']} spares, {summary['ties']} ties)")
    print(f"spare_goals: cells_removed 0, cells_moved 0")
    print(f"spare_goals: nets_rerouted {summary['tie_nets'] + pushed} ({summary['tie_nets']} tie nets, "
          f"{pushed} pushed aside at {PUSHED_NETS} per {PUSHED_CELLS} cells)")
    print(f"spare_goals: spare leakage {spare_leakage * 1e6:.3f} uW; power_mw {math.ceil(power * 100) / 100:.2f} "
          f"(release 1.2 {base:.3f} mW, {args.margin_pct:g}% margin)")


if __name__ == "__main__":
    main()
