#!/usr/bin/env python3
import json
import sys

# Registers whose next state differs, from the report of a register-by-register comparison that ended
# NOT-EQUIVALENT. Any other kind of difference, or a list that was cut short, stops the ECO.
report = json.load(open(sys.argv[1]))
if report.get("verdict") != "NOT-EQUIVALENT" or report.get("exit_code") != 1:
    sys.exit(f"changed_registers: the comparison ended {report.get('verdict')} (exit {report.get('exit_code')})")
comparison = report["comparison"]
if comparison.get("differences_truncated") is not False:
    sys.exit("changed_registers: the list of differences is incomplete")
registers = []
for difference in comparison["differences"]:
    golden, candidate = difference["golden"], difference["candidate"]
    if golden != candidate or not golden.endswith(":data"):
        sys.exit(f"changed_registers: {golden} / {candidate} is not the data input of one register")
    registers.append(golden[: -len(":data")])
if not registers:
    sys.exit("changed_registers: no difference listed")
with open(sys.argv[2], "w") as out:
    out.write("".join(name + "\n" for name in sorted(set(registers))))
print("changed_registers: " + ", ".join(sorted(set(registers))))
