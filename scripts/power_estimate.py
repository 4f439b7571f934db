#!/usr/bin/env python3
import argparse
import csv
import json
import re
import statistics
import sys
from pathlib import Path

# Release 1.2's workload power, estimated from release 1.1's per-instance power at the power check's
# corner. Only each macro's clock-pin power follows the new A_MEN duty; its data pins, switching and
# leakage stay. The clock pin's energy is weighed over the states of A_MEN, A_WEN and A_REN, each taken
# high with its own duty and independent of the others, as the power analysis does.
STATES = ("A_MEN", "A_WEN", "A_REN")


def clock_pin_energies(path, macro):
    # Rise energy of A_CLK in pJ by (A_MEN, A_WEN, A_REN), from the macro's Liberty.
    text = Path(path).read_text()
    start = text.index(f"cell ({macro})") if f"cell ({macro})" in text else text.index(f"cell({macro})")
    start = text.index("pin(A_CLK)", start)
    end = text.index("bus(", start)
    energies = {}
    for found in re.finditer(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([-\d.eE]+)\)',
                             text[start:end]):
        levels = {}
        for term in found.group(1).replace(" ", "").split("&"):
            name = term.lstrip("!")
            if name not in STATES:
                sys.exit(f"power_estimate: condition {found.group(1)} names {name}")
            levels[name] = 0 if term.startswith("!") else 1
        key = tuple(levels[name] for name in STATES)
        energies[key] = float(found.group(2))
    if len(energies) != 8:
        sys.exit(f"power_estimate: A_CLK of {macro} has {len(energies)} of 8 conditions in {path}")
    return energies


def read_activity(path):
    activity = {}
    for found in re.finditer(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', Path(path).read_text(), re.M):
        activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        sys.exit(f"power_estimate: {path} has no activity")
    return activity


def read_counts(path):
    counts = {}
    for found in re.finditer(r"^ENABLES \S*?\.dut\.(\S+)\.u_enable_count edges (\d+) enabled (\d+)", Path(path).read_text(), re.M):
        counts[found.group(1) + ".u_macro"] = (int(found.group(2)), int(found.group(3)))
    if not counts:
        sys.exit(f"power_estimate: {path} has no enable counts")
    return counts


def clock_pin_power(energies, clock_rises, duty):
    total = 0.0
    for key, energy in energies.items():
        weight = 1.0
        for level, name in zip(key, STATES):
            weight *= duty[name] if level else 1.0 - duty[name]
        total += weight * energy
    return clock_rises * total * 1e-12


def main():
    parser = argparse.ArgumentParser(description="Release 1.2's workload power from release 1.1's")
    parser.add_argument("--instances", required=True, help="release 1.1's per-instance power (W)")
    parser.add_argument("--activity", required=True, help="release 1.1's annotated activity")
    parser.add_argument("--macro-lib", required=True, help="the macro's Liberty at the power check's corner")
    parser.add_argument("--macro", default="RM_IHPSG13_1P_512x64_c2_bm_bist")
    parser.add_argument("--counts", required=True, help="enable counts of release 1.2's workload run")
    parser.add_argument("--cones", required=True, help="cells added and removed by the ECO")
    parser.add_argument("--margin-pct", type=float, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    rows = list(csv.DictReader(open(options.instances), delimiter="\t"))
    power = {row["instance"]: float(row["total_w"]) * 1e3 for row in rows}
    cell_of = {row["instance"]: row["cell"] for row in rows}
    before = sum(power.values())
    activity = read_activity(options.activity)
    energies = clock_pin_energies(options.macro_lib, options.macro)
    counts = read_counts(options.counts)
    cones = json.loads(Path(options.cones).read_text())

    # MACROS
    clock_rises = activity["clk"][0] / 2
    macros = []
    for name in sorted(instance for instance, cell in cell_of.items() if cell == options.macro):
        if name not in counts:
            sys.exit(f"power_estimate: no enable count for {name}")
        duty = {pin: activity[f"{name}.{pin}"][1] for pin in STATES}
        edges, enabled = counts[name]
        new_duty = dict(duty, A_MEN=enabled / edges)
        old_clock = clock_pin_power(energies, clock_rises, duty) * 1e3
        new_clock = clock_pin_power(energies, clock_rises, new_duty) * 1e3
        macros.append({"instance": name, "power_mw": power[name], "men_duty": duty["A_MEN"],
                       "men_duty_new": new_duty["A_MEN"], "wen_duty": duty["A_WEN"], "ren_duty": duty["A_REN"],
                       "clock_pin_mw": old_clock, "clock_pin_new_mw": new_clock,
                       "power_new_mw": power[name] - old_clock + new_clock})

    # CELLS
    by_cell = {}
    for instance, cell in cell_of.items():
        if cell != options.macro and not instance.startswith(("clkbuf", "clkload")):
            by_cell.setdefault(cell, []).append(power[instance])
    added = sum(statistics.median(by_cell[cell]) for cell in cones["added"].values())
    removed = sum(power[name] for name in cones["removed"])

    macro_before = sum(macro["power_mw"] for macro in macros)
    macro_after = sum(macro["power_new_mw"] for macro in macros)
    estimate = before - macro_before + macro_after + added - removed
    goal = estimate * (1 + options.margin_pct / 100)
    result = {"power_before_mw": before, "macro_before_mw": macro_before, "macro_after_mw": macro_after,
              "added_cells_mw": added, "removed_cells_mw": removed, "estimate_mw": estimate,
              "margin_pct": options.margin_pct, "goal_mw": goal, "macros": macros}
    Path(options.out).write_text(json.dumps(result, indent=2) + "\n")
    for macro in macros:
        print(f"{macro['instance']:38s} A_MEN duty {macro['men_duty']:.4f} -> {macro['men_duty_new']:.4f}  "
              f"clock pin {macro['clock_pin_mw']:.3f} -> {macro['clock_pin_new_mw']:.3f} mW  "
              f"macro {macro['power_mw']:.3f} -> {macro['power_new_mw']:.3f} mW")
    print(f"macros {macro_before:.3f} -> {macro_after:.3f} mW, new cells +{added:.3f} mW, removed cells -{removed:.3f} mW")
    print(f"workload power {before:.3f} -> {estimate:.3f} mW; goal with {options.margin_pct:g}% margin {goal:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
