import collections
import re
import sys


def load(path):
    with open(path) as lines:
        return dict(line.rstrip("\n").split("\t") for line in lines)


def flavour(master):
    found = re.search(r"_ASAP7_75t_(L|SL|R)$", master)
    return found.group(1) if found else None


def unit(name):
    return name.split("/")[0] if "/" in name else "(top)"


def prefix(name):
    found = re.match(r"[A-Za-z]+", name.split("/")[-1])
    return found.group(0) if found else "(other)"


if len(sys.argv) != 3:
    sys.exit("usage: compare_masters.py BEFORE.tsv AFTER.tsv")
before, after = load(sys.argv[1]), load(sys.argv[2])

# SHARES
for label, cells in (("before", before), ("after", after)):
    logic = {name: master for name, master in cells.items() if flavour(master)}
    slvt = sum(1 for master in logic.values() if flavour(master) == "SL")
    if not logic:
        sys.exit(f"no logic instances in {label}")
    print(f"{label}: {len(logic)} logic instances, {slvt} SLVT, {100.0 * slvt / len(logic):.3f}%")

# THRESHOLD CHANGES ON COMMON INSTANCES
changes = collections.Counter()
units = collections.Counter()
for name in before.keys() & after.keys():
    old, new = flavour(before[name]), flavour(after[name])
    if old and new and old != new:
        changes[(old, new)] += 1
        units[(old, new, unit(name))] += 1
for (old, new), count in sorted(changes.items()):
    by_unit = ", ".join(f"{u} {n}" for (o, w, u), n in units.most_common() if (o, w) == (old, new))
    print(f"{old} to {new}: {count} ({by_unit})")

# INSTANCES ON ONE SIDE ONLY
for label, mine, other in (("before only", before, after), ("after only", after, before)):
    names = [name for name in mine if name not in other and flavour(mine[name])]
    slvt = sum(1 for name in names if flavour(mine[name]) == "SL")
    kinds = ", ".join(f"{p} {n}" for p, n in collections.Counter(prefix(name) for name in names).most_common(6))
    print(f"{label}: {len(names)}, {slvt} SLVT ({kinds})")
