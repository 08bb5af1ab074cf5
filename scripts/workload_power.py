#!/usr/bin/env python3
# ==============================================================================
# workload_power.py
# Slice power of each stream from sign-off's reports
# ==============================================================================
"""Usage: workload_power.py NAME=FOLDER ...

Each FOLDER is the output of a sign-off power run on the slice. The table gives
the total, the memories' and the logic's power in mW, and each workload's
share of the first one's total.
"""

import csv
import json
import sys
from pathlib import Path

MEMORY_CELL = "fakeregfile_128x64"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_run(folder):
    report = folder / "report.json"
    table = folder / "power" / "instances.tsv"
    for path in (report, table):
        if not path.is_file():
            fail(f"missing {path}")
    check = json.loads(report.read_text()).get("checks", {}).get("power")
    if not isinstance(check, dict) or check.get("status") != "pass":
        fail(f"{report}: the power check did not pass")
    total = memory = 0.0
    memories = 0
    with table.open() as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for number, row in enumerate(rows, start=2):
            try:
                watts = float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                fail(f"{table}:{number}: unparsed line")
            total += watts
            if row["cell"] == MEMORY_CELL:
                memory += watts
                memories += 1
    if memories != 8:
        fail(f"{table}: {memories} memories, expected 8")
    return total * 1e3, memory * 1e3


def main():
    if len(sys.argv) < 2:
        fail("no runs given")
    runs = []
    for argument in sys.argv[1:]:
        name, _, folder = argument.partition("=")
        if not folder:
            fail(f"argument {argument} is not NAME=FOLDER")
        runs.append((name, *read_run(Path(folder))))
    reference = runs[0][1]
    print(f"{'workload':10s} {'total mW':>9s} {'memories':>9s} {'logic':>9s} {'of ' + runs[0][0]:>9s}")
    for name, total, memory in runs:
        print(f"{name:10s} {total:9.2f} {memory:9.2f} {total - memory:9.2f} {100 * total / reference:8.1f}%")


if __name__ == "__main__":
    main()
