# ==============================================================================
# buffer_census_table.py
# Summary of the top's buffer census over the modes
# ==============================================================================
# Usage: buffer_census_table.py FUNC.tsv SHIFT.tsv MBIST.tsv
# Prints the count of each kind, the groups that carry most of each, and the
# hold buffers that meet hold without their own delay in every mode.

import collections
import csv
import sys

KINDS = ["port", "repeater", "hold", "clock", "other", "unloaded"]


def read(path):
    with open(path, newline="") as handle:
        return {row["name"]: row for row in csv.DictReader(handle, delimiter="\t")}


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


if len(sys.argv) != 4:
    sys.exit("usage: buffer_census_table.py FUNC.tsv SHIFT.tsv MBIST.tsv")
modes = [read(path) for path in sys.argv[1:]]
main = modes[0]
for other in modes[1:]:
    if set(other) != set(main):
        sys.exit("FAIL the modes' tables list different cells")

counts = collections.Counter(row["kind"] for row in main.values())
unknown = set(counts) - set(KINDS)
if unknown:
    sys.exit(f"FAIL unknown kinds {sorted(unknown)}")

print(f"{'kind':<10} {'cells':>7}  groups carrying most (source -> load)")
for kind in KINDS:
    routes = collections.Counter(
        f"{row['source']} -> {row['load']}" for row in main.values() if row["kind"] == kind)
    top = ", ".join(f"{route} {count}" for route, count in routes.most_common(3))
    print(f"{kind:<10} {counts[kind]:>7}  {top}")
print(f"{'total':<10} {sum(counts.values()):>7}")

# Hold buffers are taken chain by chain, a chain being the buffers between
# one source pin and one load pin. A chain's buffers can go, smallest first,
# while their summed delay stays below the chain's hold slack at both corners
# in every mode.
chains = collections.defaultdict(list)
for name, row in main.items():
    if row["kind"] == "hold":
        chains[(row["source_pin"], row["load_pin"])].append(name)

spare = 0
unread = 0
for members in chains.values():
    budgets = {}
    delays = {}
    readable = True
    for index, mode in enumerate(modes):
        for corner in ("fast", "slow"):
            for name in members:
                slack = number(mode[name][f"hold_slack_{corner}_ps"])
                delay = number(mode[name][f"delay_{corner}_ps"])
                if slack is None or delay is None:
                    readable = False
                    continue
                key = (index, corner)
                budgets[key] = min(budgets.get(key, slack), slack)
                delays[(name, corner)] = delay
    if not readable:
        unread += len(members)
        continue
    removed = {key: 0.0 for key in budgets}
    for name in sorted(members, key=lambda member: delays[(member, "slow")]):
        if all(removed[key] + delays[(name, key[1])] < budgets[key] for key in budgets):
            for key in budgets:
                removed[key] += delays[(name, key[1])]
            spare += 1
print(f"hold chains: {len(chains)}")
print(f"hold buffers that could go with hold still met in every mode and corner: {spare}")
print(f"hold buffers without a delay or hold slack in some mode: {unread}")
