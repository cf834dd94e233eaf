import collections
import csv
import re
import sys


def load(path):
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            found = re.match(r"[A-Za-z]+", row["instance"].split("/")[-1])
            group = groups[found.group(0) if found else "(other)"]
            group[0] += 1
            group[1] += float(row["internal_w"])
            group[2] += float(row["switching_w"])
            group[3] += float(row["total_w"])
    if not groups:
        sys.exit(f"no instances in {path}")
    return groups


if len(sys.argv) != 3:
    sys.exit("usage: compare_power.py BEFORE/instances.tsv AFTER/instances.tsv")
before, after = load(sys.argv[1]), load(sys.argv[2])

# GROUPS BY INSTANCE NAME, LARGEST CHANGE FIRST
total = sum(after[name][3] - before[name][3] for name in before.keys() | after.keys())
print(f"total change {1e3 * total:+.3f} mW")
print("group         instances         internal mW  switching mW  total mW")
names = sorted(before.keys() | after.keys(), key=lambda name: -abs(after[name][3] - before[name][3]))
for name in names[:8]:
    old, new = before[name], after[name]
    print(f"{name:12s} {old[0]:6d} {new[0]:6d}   {1e3 * (new[1] - old[1]):+8.3f}     {1e3 * (new[2] - old[2]):+8.3f}  {1e3 * (new[3] - old[3]):+8.3f}")
