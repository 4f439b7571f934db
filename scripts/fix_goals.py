"""Goals of a metal-only fix, from its plan, the previous release's sign-off figures and the kit's Liberty."""
import argparse
import json
import re
import sys
from pathlib import Path

# Release 1.3's layout (run r23) pushed aside 387 untouched nets for 24.9 mm of new wire.
PUSHED_NETS = 387
PUSHED_WIRE_MM = 24.9
CLOCK_HZ = 120e6
# Wire capacitance of the clock leaf's extension, a typical figure for Metal2 to Metal4 in the kit.
WIRE_PF_PER_UM = 0.0002


def fail(message):
    sys.exit(f"fix_goals: {message}")


def cell_text(liberty, master):
    start = re.search(r'\n\s*cell\s*\(\s*"?' + re.escape(master) + r'"?\s*\)\s*\{', liberty)
    if not start:
        fail(f"no cell {master} in the Liberty")
    depth, position = 1, start.end()
    while depth:
        brace = re.compile(r"[{}]").search(liberty, position)
        if not brace:
            fail(f"unbalanced braces in {master}")
        depth += 1 if brace.group(0) == "{" else -1
        position = brace.end()
    return liberty[start.end():position]


def pin_text(cell, pin):
    start = re.search(r'\n\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', cell)
    if not start:
        fail(f"no pin {pin}")
    depth, position = 1, start.end()
    while depth:
        brace = re.compile(r"[{}]").search(cell, position)
        depth += 1 if brace.group(0) == "{" else -1
        position = brace.end()
    return cell[start.end():position]


def clock_energy_pj(pin):
    """Largest rise plus fall internal energy of the clock pin over its conditions, at the smallest slew."""
    worst = 0.0
    for group in re.findall(r"internal_power\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*\}", pin, re.S):
        total = 0.0
        for kind in ("rise_power", "fall_power"):
            found = re.search(kind + r"\s*\([^)]*\)\s*\{.*?values\s*\(\s*\\?\s*\"([^\"]+)\"", group, re.S)
            if found:
                total += float(found.group(1).split(",")[0])
        worst = max(worst, total)
    if worst <= 0:
        fail("no internal power on the clock pin")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True, help="the previous release's sign-off report.json")
    parser.add_argument("--liberty", required=True, help="cells at the power check's corner")
    parser.add_argument("--margin-pct", type=float, required=True)
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    figures = json.loads(Path(args.report).read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"no power figure in {args.report}")
    text = Path(args.liberty).read_text()
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    if not voltage or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
        fail("the Liberty gives no nominal voltage or no pF unit")
    volts = float(voltage.group(1))

    # NETS
    changed = plan["changed_nets"]
    ties = plan["tie_nets_losing_loads"]
    legs = sum(edit["leg_um"] for edit in plan["scan_edits"])
    wire_um = plan["wire_um"]["logic"] + plan["wire_um"]["clock_and_enable"] + legs
    pushed = round(wire_um / 1000 * PUSHED_NETS / PUSHED_WIRE_MM)
    nets = len(changed) + pushed

    # POWER
    # Each used flop draws its clock pin's internal energy and charges its pin and the leaf's new wire
    # every cycle. The gates switch at most twice a dump, which is left out.
    clock_mw = 0.0
    for register, data in plan["registers"].items():
        pin = pin_text(cell_text(text, "sg13g2_sdfrbpq_1"), "CLK")
        capacitance = re.search(r"\n\s*capacitance\s*:\s*([0-9.eE+-]+)", pin)
        if not capacitance:
            fail("no capacitance of sg13g2_sdfrbpq_1/CLK")
        charge_pf = float(capacitance.group(1)) + data["clock"]["reach_um"] * WIRE_PF_PER_UM
        energy_pj = clock_energy_pj(pin) + charge_pf * volts * volts
        clock_mw += energy_pj * 1e-12 * CLOCK_HZ * 1e3
    base = figures["power_mw"]
    power = (base + clock_mw) * (1 + args.margin_pct / 100)

    print(f"fix_goals: cells_added 0, cells_removed 0, cells_moved 0")
    print(f"fix_goals: nets_rerouted {nets} ({len(changed)} nets whose pins change, {len(ties)} of them tie nets, "
          f"and {pushed} pushed aside: {wire_um / 1000:.2f} mm of new wire at {PUSHED_NETS} nets per {PUSHED_WIRE_MM} mm)")
    print(f"fix_goals: power_mw {power:.2f} ({base:.3f} mW of the previous release, {clock_mw * 1000:.1f} uW for the clocks "
          f"of {len(plan['registers'])} flops, +{args.margin_pct:g}%)")


if __name__ == "__main__":
    main()
