#!/usr/bin/env python3
import json
import re
import sys

# Points whose next state or value differs, from the report of a register-by-register comparison that
# ended NOT-EQUIVALENT: a register's data input (listed by its name), a clock gate's enable (NAME/input)
# or a memory macro's enable, write or read pin (NAME/PIN). Any other kind of difference, or a list
# that was cut short, stops the ECO.
MACRO_PIN = re.compile(r"^(.+)\.(A_MEN|A_WEN|A_REN)$")

report = json.load(open(sys.argv[1]))
if report.get("verdict") != "NOT-EQUIVALENT" or report.get("exit_code") != 1:
    sys.exit(f"changed_registers: the comparison ended {report.get('verdict')} (exit {report.get('exit_code')})")
comparison = report["comparison"]
if comparison.get("differences_truncated") is not False:
    sys.exit("changed_registers: the list of differences is incomplete")
points = []
for difference in comparison["differences"]:
    golden, candidate = difference["golden"], difference["candidate"]
    if golden != candidate:
        sys.exit(f"changed_registers: {golden} / {candidate} pairs two different points")
    macro_pin = MACRO_PIN.match(golden)
    if golden.endswith(":data"):
        points.append(golden[: -len(":data")])
    elif golden.endswith(":input"):
        points.append(golden[: -len(":input")] + "/input")
    elif macro_pin:
        points.append(f"{macro_pin.group(1)}/{macro_pin.group(2)}")
    else:
        sys.exit(f"changed_registers: {golden} is no register, clock gate or macro enable")
if not points:
    sys.exit("changed_registers: no difference listed")
with open(sys.argv[2], "w") as out:
    out.write("".join(name + "\n" for name in sorted(set(points))))
print("changed_registers: " + ", ".join(sorted(set(points))))
