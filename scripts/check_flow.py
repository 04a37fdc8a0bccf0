#!/usr/bin/env python3
# Flow log and report check

import re
import sys
from pathlib import Path

LOGS = {
    "1_synth.log": "End of script",
    "2_floorplan.log": "floorplan: wrote",
    "3_place.log": "place: wrote",
    "3_checks.log": "checks: wrote",
}
COUNTS = [
    "check_setup_warnings",
    "unconstrained_endpoints",
    "placement_failures",
    "grid_failures_VDD",
    "grid_failures_VSS",
    "unconnected_supply_pins",
    "illegal_macros",
]
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|no valid objects)")
ERROR = re.compile(r"^(\[ERROR|ERROR:|Error:)")


def check_logs(build):
    failures = []
    for name, marker in LOGS.items():
        path = build / "logs" / name
        print(f"check_flow: reading {path}")
        if not path.is_file():
            failures.append(f"{path} is missing")
            continue
        text = path.read_text(errors="replace")
        if marker not in text:
            failures.append(f"{path} has no '{marker}' line, so the stage did not finish")
        for line in text.splitlines():
            if UNMATCHED.search(line):
                failures.append(f"{name}: a constraint matches nothing: {line.strip()}")
            elif ERROR.match(line):
                failures.append(f"{name}: {line.strip()}")
    return failures


def check_counts(build):
    path = build / "reports" / "3_checks.txt"
    print(f"check_flow: reading {path}")
    if not path.is_file():
        return [f"{path} is missing"]
    lines = path.read_text().split("\n")
    if "end" not in lines:
        return [f"{path} is cut short"]
    counts = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    failures = []
    for name in COUNTS:
        if name not in counts:
            failures.append(f"{path} has no {name}")
        elif counts[name]:
            failures.append(f"{name} is {counts[name]}")
        else:
            print(f"check_flow: {name} 0")
    return failures


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_flow.py BUILD_DIR")
    build = Path(sys.argv[1])
    failures = check_logs(build) + check_counts(build)
    for failure in failures:
        print(f"check_flow: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check_flow: PASS")


if __name__ == "__main__":
    main()
