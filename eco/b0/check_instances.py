"""usage: openroad -python eco/b0/check_instances.py A0_DATABASE B0_DATABASE

Every instance of A0 must stand in B0 with the same master, location,
orientation and placement status, and B0 may hold no other. Exit 1 on a
difference, 2 when the check cannot run."""

import os
import sys

import odb

SHOWN = 10


def cannot_run(message):
    print(f"check_instances: cannot run: {message}")
    sys.exit(2)


def read(path):
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        cannot_run(f"{path} is not a database")
    block = database.getChip().getBlock()
    places = {}
    for inst in block.getInsts():
        places[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                                  inst.getPlacementStatus())
    design = block.getName()
    odb.dbDatabase.destroy(database)
    return design, places


def main():
    if len(sys.argv) != 3:
        cannot_run(__doc__.splitlines()[0])
    design, a0 = read(sys.argv[1])
    b0_design, b0 = read(sys.argv[2])
    if design != b0_design:
        cannot_run(f"A0 is {design} and B0 is {b0_design}")
    if not a0:
        cannot_run(f"{sys.argv[1]} holds no instance")

    added = sorted(b0.keys() - a0.keys())
    removed = sorted(a0.keys() - b0.keys())
    common = a0.keys() & b0.keys()
    changed = {"master": [], "location": [], "orientation": [], "status": []}
    for name in sorted(common):
        for index, kind in enumerate(changed):
            if a0[name][index] != b0[name][index]:
                changed[kind].append(f"{name} ({a0[name][index]} in A0, {b0[name][index]} in B0)")

    print(f"{design}: {len(a0)} instances in A0, {len(b0)} in B0")
    failures = [("added", added), ("removed", removed)] + [(f"changed {kind}", names) for kind, names in changed.items()]
    for kind, names in failures:
        print(f"instances {kind}: {len(names)}" + (f": {', '.join(names[:SHOWN])}" if names else ""))
    verdict = "FAIL" if any(names for _, names in failures) else "PASS"
    print(f"check_instances: {verdict}")
    sys.exit(1 if verdict == "FAIL" else 0)


main()
