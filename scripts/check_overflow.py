#!/usr/bin/env python3
"""Holds every global route of the flow to zero overflow."""
import argparse
import re
import sys
from pathlib import Path

TOTAL = re.compile(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
REPORT_FILE = re.compile(r"-congestion_report_file\s+(\S+)")


def check(log_path):
    misses = []
    log = Path(log_path)
    if not log.is_file() or log.stat().st_size == 0:
        return [f"{log} is missing or empty"]
    lines = log.read_text(errors="replace").splitlines()

    # FINAL CONGESTION TABLE
    totals = [TOTAL.match(line) for line in lines]
    totals = [found for found in totals if found]
    if not totals:
        misses.append(f"{log}: no congestion table with a Total line")
    for found in totals:
        overflow = int(found.group(6))
        print(f"check_overflow: {log.name}: demand {found.group(2)} of {found.group(1)} "
              f"({found.group(3)}%), overflow {overflow}")
        if overflow:
            misses.append(f"{log.name}: global route ends with an overflow of {overflow}")

    # INCREMENTAL ROUTES
    # The router writes a congestion report only when an incremental route ends with overflow.
    for line in lines:
        found = REPORT_FILE.search(line)
        if found:
            report = Path(found.group(1))
            if report.is_file() and report.stat().st_size > 0:
                misses.append(f"{report.name}: an incremental global route left overflow")
            else:
                print(f"check_overflow: {report.name}: no overflow")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="logs of the flow's global-routing stages")
    args = parser.parse_args()

    misses = []
    for log in args.logs:
        misses += check(log)
    for miss in misses:
        print(f"check_overflow: MISS {miss}")
    print(f"check_overflow: {'PASS' if not misses else 'FAIL'}, {len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
