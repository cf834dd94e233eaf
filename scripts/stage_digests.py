#!/usr/bin/env python3
"""Stage digests: the SHA-256 of every database that a layout stage saves, in flow order.

    stage_digests.py write LEVEL STAGE WORK     after a stage: write FILE.sha256 beside each of the
                                                stage's saved files in the level's work folder, and
                                                print them
    stage_digests.py list BUILD                 print the whole list of a build (a missing .sha256 is
                                                computed and written; a stale one is rewritten, and
                                                both are said)
    stage_digests.py compare COMMITTED BUILD    print the first stage whose digest differs from the
                                                committed list, and the count of lines that differ

LEVEL is base (work folder BUILD/rfs) or eco1 (BUILD/eco1). A database's digest is the SHA-256 of its file: on
one machine the flow writes a stage's database byte for byte again (the route stage's repeat in the
rebuild record), so a file digest that differs names a stage whose result differs. A parasitics
file's digest leaves out its *DATE line, and a netlist's its source attributes (`(* src = ... *)`),
which name the RTL by its path from the checkout, so that checkouts in two places compare. The GDS files are left out, since they carry the time of
writing, and so is the DEF, which the finish stage writes from the digested database.

The list is a record for comparing two builds, not a pass or fail check: compare exits 0 when it
could read both lists, whatever they hold, and 2 when it could not.
"""
import glob
import hashlib
import os
import re
import sys

# Flow order of the stages and the files each saves, relative to the level's work folder. Within a
# stage the files are in the order the stage writes them.
STAGES = {
    "base": [
        ("synth", ["results/asap7/rfs/base/1_2_yosys.v"]),
        ("floorplan", ["stages/2_floorplan.odb"]),
        ("place", ["stages/3_place.odb"]),
        ("cts", ["stages/4_1_tree.odb", "stages/4_cts.odb"]),
        ("route", ["stages/5_route_global.odb", "stages/5_route_trunk_guides.odb", "stages/5_route_trunk.odb"]
         + [f"stages/5_route_trunk_repair{n}.odb" for n in range(1, 11)] + ["stages/5_route.odb"]),
        ("clock_eco", ["reports/back/clock_eco_start.spef", "stages/5_clock_placed.odb"]
         + [f"stages/5_clock_trunk{n}.odb" for n in range(0, 7)]
         + ["stages/5_clock.odb", "reports/back/clock_eco_end.spef"]),
    ] + [(f"eco{'' if n == 1 else n}", [f"reports/back/eco{n}_start.spef", f"stages/6_eco{n}_placed.odb",
                                         f"stages/6_eco{'' if n == 1 else n}.odb"]) for n in range(1, 5)] + [
        ("finish", ["final/rfs.odb", "views/rfs.v", "views/rfs.spef"]),
        ("gds", []), ("views_sdc", []), ("views_liberty", []), ("views_abstract", []), ("views_audit", []),
        ("views_readback", []),
    ],
    "eco1": [
        ("src", []),
        ("synth", ["rfs/results/asap7/rfs/base/1_2_yosys.v"]),
        ("logic", ["stages/cells.tcl"]),
        ("add", ["stages/1_add.odb"]),
        ("place", ["stages/2_place.odb"]),
        ("clock", ["stages/3_clock.odb"]),
        ("scan", ["stages/4_scan.odb"]),
        ("stub", ["stages/5_stub.odb"]),
        ("route", ["stages/6_route_placed.odb", "stages/6_route.odb"]),
        ("repair", ["stages/7_repair_placed.odb", "stages/7_repair.odb"]),
        ("finish", ["final/rfs.odb", "views/rfs.v", "views/rfs.spef"]),
        ("gds", []), ("views", []),
    ],
}
WORK = {"base": "rfs", "eco1": "eco1"}
SOURCE_ATTRIBUTE = re.compile(rb'\(\* src = "[^"]*" \*\) ?')
LINE = re.compile(r"^(base|eco1) (\S+) (\S+) ([0-9a-f]{64})$")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as f:
        if path.endswith(".spef"):
            for line in f:
                if not line.startswith(b"*DATE "):
                    sha.update(line)
        elif path.endswith(".v"):
            for line in f:
                sha.update(SOURCE_ATTRIBUTE.sub(b"", line))
        else:
            for block in iter(lambda: f.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


def stage_files(level, stage, work):
    for names in [files for name, files in STAGES[level] if name == stage]:
        for name in names:
            path = os.path.join(work, name)
            if os.path.isfile(path):
                yield name, path
        return
    raise SystemExit(f"stage digests: no stage {stage} at level {level}")


def stored(path, rewrite):
    """The digest beside the file, checked against the file; written where missing or stale."""
    side = path + ".sha256"
    value = digest(path)
    old = None
    if os.path.isfile(side):
        with open(side) as f:
            fields = f.read().split()
            old = fields[0] if fields else None
    if old != value:
        if old is not None:
            print(f"stage digests: {path}.sha256 did not match the file and is written again", file=sys.stderr)
        elif not rewrite:
            print(f"stage digests: {path}.sha256 was missing and is written", file=sys.stderr)
        with open(side, "w") as f:
            f.write(f"{value}  {os.path.basename(path)}\n")
    return value


def build_list(build):
    lines = []
    for level in STAGES:
        for stage, _ in STAGES[level]:
            for name, path in stage_files(level, stage, os.path.join(build, WORK[level])):
                lines.append(f"{level} {stage} {name} {stored(path, False)}")
    return lines


def read_list(path):
    entries = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = LINE.match(line)
            if not match:
                raise ValueError(f"{path} line {number} is not a digest line: {line}")
            entries.append(match.groups())
    return entries


def main(argv):
    if len(argv) >= 5 and argv[1] == "write":
        level, stage, work = argv[2], argv[3], argv[4]
        if level not in STAGES:
            raise SystemExit(f"stage digests: no level {level}")
        for name, path in stage_files(level, stage, work):
            print(f"digest {level} {stage} {name} {stored(path, True)}")
        return 0
    if len(argv) == 3 and argv[1] == "list":
        for line in build_list(argv[2]):
            print(line)
        return 0
    if len(argv) == 4 and argv[1] == "compare":
        try:
            committed = read_list(argv[2])
        except (OSError, ValueError) as error:
            print(f"stage digests: cannot read the committed list: {error}")
            return 2
        if not committed:
            print(f"stage digests: {argv[2]} holds no digest line")
            return 2
        built = {}
        for line in build_list(argv[3]):
            level, stage, name, value = LINE.match(line).groups()
            built[(level, name)] = (stage, value)
        first = None
        differing = 0
        for level, stage, name, value in committed:
            other = built.pop((level, name), None)
            if other is None or other[1] != value:
                differing += 1
                if first is None:
                    first = (level, stage, name, "missing in the build" if other is None else "differs")
        extra = sorted(built)
        if first is None and not extra:
            print(f"stage digests: all {len(committed)} digests equal the committed list")
        elif first is None:
            print(f"stage digests: the committed {len(committed)} digests are equal; the build has "
                  f"{len(extra)} more files, the first {extra[0][0]} {extra[0][1]}")
        else:
            print(f"stage digests: first stage that differs: {first[0]} {first[1]} ({first[2]} {first[3]}); "
                  f"{differing} of {len(committed)} committed digests differ")
        return 0
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
