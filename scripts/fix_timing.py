"""Plan timing of a metal-only fix: the slack and load at each pin that its edits connect, from the
placement-estimate runs of flow/spare_fix.tcl."""
import argparse
import json
import re
import sys
from pathlib import Path

LINE = re.compile(r"^spare_fix: timing (\S+) max (\S+) min (\S+)(?: net (\S+) load ([0-9.]+) pF)?$")


def fail(message):
    sys.exit(f"fix_timing: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--log", action="append", required=True, help="MODE:CORNER:LOG")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    plan = json.loads(Path(args.plan).read_text())

    runs = []
    table = {}
    for entry in args.log:
        mode, corner, path = entry.split(":", 2)
        text = Path(path).read_text()
        if "worst slack max" not in text:
            fail(f"{path} has no timing; the run did not finish")
        found = 0
        for line in text.splitlines():
            match = LINE.match(line)
            if line.startswith("spare_fix: timing") and not match:
                fail(f"{path}: unreadable line: {line}")
            if match:
                found += 1
                pin, setup, hold, net, load = match.groups()
                row = table.setdefault(pin, {"net": net, "load_pf": load})
                row[f"{mode} {corner}"] = (setup, hold)
        if not found:
            fail(f"{path} reports no pin")
        runs.append(f"{mode} {corner}")

    legs = {f"{item['flop']}/SCD": item for item in plan["scan_edits"]}
    lines = ["Pin timing from placement estimates, slack in ns as setup / hold; load of the pin's net in pF.",
             "Scan legs: chain, the flop before, and the leg's length between the two flops' centres.", ""]
    header = f"{'pin':58s} {'load':>7s} " + " ".join(f"{run:>15s}" for run in runs)
    lines.append(header)
    worst = {}
    for pin in sorted(table, key=lambda name: (name not in legs, name)):
        row = table[pin]
        cells = []
        for run in runs:
            setup, hold = row.get(run, ("-", "-"))
            cells.append(f"{setup:>7s}/{hold:>7s}")
            for kind, value in (("setup", setup), ("hold", hold)):
                if value != "-":
                    key = (run, kind)
                    worst[key] = min(worst.get(key, float(value)), float(value))
        lines.append(f"{pin:58s} {row['load_pf'] or '-':>7s} " + " ".join(cells))
        if pin in legs:
            leg = legs[pin]
            lines.append(f"    chain {leg['chain']} after {leg['after']}, leg {leg['leg_um']} um")
    lines.append("")
    for (run, kind), value in sorted(worst.items()):
        lines.append(f"worst {kind} at the connected pins, {run}: {value:.3f} ns")
    Path(args.out).write_text("\n".join(lines) + "\n")
    if any(value < 0 for value in worst.values()):
        print("\n".join(lines))
        fail("a connected pin misses timing in the plan")


if __name__ == "__main__":
    main()
