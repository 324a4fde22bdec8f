import argparse
import os
import re
import sys

from database import fail, read_block

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP"}
PHYSICAL_NAMES = re.compile(r"^(FILLER|DECAP|TAPCELL)")


# Standard cells by threshold flavour. Fill, decap and taps are left out, as in
# the placed_cells figure of the sign-off placement check, and so are macros.
def count_flavours(block, path):
    counts = {"SL": 0, "L": 0, "R": 0}
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            continue
        if master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(name):
            continue
        match = FLAVOUR.search(name)
        if match is None:
            fail(f"{path}: cannot tell the flavour of {name} ({inst.getName()})")
        if not inst.isPlaced():
            unplaced += 1
        counts[match.group(1)] += 1
    if unplaced:
        fail(f"{path}: {unplaced} standard cells are not placed")
    if sum(counts.values()) == 0:
        fail(f"{path}: no standard cells")
    return counts


def stage(path):
    return os.path.splitext(os.path.basename(path))[0]


def judge(label, counts, limit):
    cells = sum(counts.values())
    share = 100.0 * counts["SL"] / cells
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"{verdict} SLVT share {label}: {share:.2f}% of {cells} cells "
          f"(SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}), limit {limit:g}%")
    return verdict == "PASS"


parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True, help="tile database")
parser.add_argument("--top", required=True, help="top database")
parser.add_argument("--limit", type=float, default=28.0, help="SLVT share in percent")
args = parser.parse_args()

# LEVELS
_, tile_block = read_block(args.tile)
_, top_block = read_block(args.top)
tile_counts = count_flavours(tile_block, args.tile)
top_counts = count_flavours(top_block, args.top)
tile_name = tile_block.getName()
copies = sum(1 for inst in top_block.getInsts() if inst.getMaster().getName() == tile_name)
if copies == 0:
    fail(f"{args.top} holds no instance of {tile_name}")

# SHARES
passed = judge(f"{tile_name} ({stage(args.tile)})", tile_counts, args.limit)
passed &= judge(f"{top_block.getName()} ({stage(args.top)}, tiles aside)", top_counts, args.limit)
total = {flavour: copies * tile_counts[flavour] + top_counts[flavour] for flavour in tile_counts}
passed &= judge(f"all levels ({copies} x {tile_name} + {top_block.getName()})", total, args.limit)
sys.exit(0 if passed else 1)
