import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff"))
from database import fail, read_block  # noqa: E402

# UNITS
# The top's units by the names of their registers, as the pool script finds
# them (flow/ddbp/spares.tcl)
UNITS = {
    "intake": ["u_intake."],
    "regfile": ["u_axil.", "u_status."],
    "geometry": ["u_geometry."],
    "sequencer": ["u_sequencer."],
    "drain": ["u_drain."],
}
REGISTER = re.compile(r"^(SDFH|DFF)")


def read_clusters(path):
    if not os.path.isfile(path):
        fail(f"no cluster inventory at {path}")
    clusters = []
    with open(path) as file:
        for row in csv.reader(file, delimiter="\t"):
            if not row or row[0].startswith("#") or row[0] == "cluster":
                continue
            try:
                clusters.append((row[0], float(row[2]), float(row[3]), int(row[4]), int(row[5])))
            except (IndexError, ValueError):
                fail(f"{path}: unreadable line {row}")
    if not clusters:
        fail(f"{path}: no clusters")
    return clusters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--clusters", required=True)
    parser.add_argument("--radius", type=float, default=100.0)
    parser.add_argument("--cells", type=int, default=150)
    parser.add_argument("--flops", type=int, default=20)
    args = parser.parse_args()

    _, block = read_block(args.odb)
    scale = block.getDbUnitsPerMicron()
    clusters = read_clusters(args.clusters)

    # Each unit's registers span a box. From its worst corner, the clusters
    # within the radius (Manhattan, centre to corner) must hold the fix.
    failed = 0
    for unit, prefixes in UNITS.items():
        places = []
        for inst in block.getInsts():
            if REGISTER.match(inst.getMaster().getName()) and inst.getName().startswith(tuple(prefixes)):
                x, y = inst.getLocation()
                places.append((x / scale, y / scale))
        if not places:
            fail(f"unit {unit} has no registers in {args.odb}")
        xs = [place[0] for place in places]
        ys = [place[1] for place in places]
        worst = None
        for corner in [(x, y) for x in (min(xs), max(xs)) for y in (min(ys), max(ys))]:
            near = [c for c in clusters if abs(c[1] - corner[0]) + abs(c[2] - corner[1]) <= args.radius]
            cells = sum(c[3] - 2 for c in near)
            flops = sum(c[4] for c in near)
            if worst is None or cells < worst[1]:
                worst = (corner, cells, flops, len(near))
        corner, cells, flops, count = worst
        verdict = "PASS" if cells >= args.cells and flops >= args.flops else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {unit}: registers in x {min(xs):.0f} to {max(xs):.0f} um, y {min(ys):.0f} to {max(ys):.0f} um; "
              f"from ({corner[0]:.0f}, {corner[1]:.0f}) {count} clusters within {args.radius:.0f} um, "
              f"{cells} spare cells and {flops} flops")
    print(f"SPARE REACH {'FAIL' if failed else 'PASS'}: {len(UNITS)} units, at least {args.cells} cells "
          f"and {args.flops} flops within {args.radius:.0f} um")
    sys.exit(1 if failed else 0)


main()
