import argparse
import sys

from database import fail, read_block

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP"}


def area(box, dbu):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


def label(inst):
    return inst.getName().replace("\\", "")


parser = argparse.ArgumentParser()
parser.add_argument("--tile-synth", required=True, help="tile database after synthesis")
parser.add_argument("--tile", required=True, help="tile database at its floorplan")
parser.add_argument("--top", required=True, help="top database with the tiles placed")
parser.add_argument("--utilization", type=float, default=54.0, help="planned starting utilization in percent")
parser.add_argument("--tolerance", type=float, default=1.0, help="in points of utilization")
parser.add_argument("--channel", type=float, default=12.0, help="widest channel between tiles in um")
args = parser.parse_args()
passed = True

# STARTING UTILIZATION
# The synthesised cells and the SRAMs by their LEF areas over the core, which
# is the effective utilization that the floorplan reports. The cells come from
# the synthesis database because scan insertion and taps change them within
# the floorplan stage. One point of tolerance, as in the tile's floorplan
# check: the plan states the figure to the whole percent, and the Liberty and
# LEF areas of the SRAM already move it by 0.4 point.
_, tile = read_block(args.tile)
dbu = tile.getDbUnitsPerMicron()
core = tile.getCoreArea()
core.thisown = False  # the wrapper has no destructor for a rectangle and warns at exit
if area(core, dbu) == 0.0:
    fail(f"{args.tile} has no core area")
_, synth = read_block(args.tile_synth)
if synth.getName() != tile.getName():
    fail(f"{args.tile_synth} holds {synth.getName()}, not {tile.getName()}")
cell_area = 0.0
macro_area = 0.0
for inst in synth.getInsts():
    master = inst.getMaster()
    if master.getType() in PHYSICAL_TYPES:
        continue
    if master.isBlock():
        macro_area += master.getWidth() * master.getHeight() / dbu / dbu
    else:
        cell_area += master.getWidth() * master.getHeight() / dbu / dbu
if cell_area == 0.0:
    fail(f"{args.tile_synth} holds no standard cells")
utilization = 100.0 * (cell_area + macro_area) / area(core, dbu)
verdict = "PASS" if abs(utilization - args.utilization) <= args.tolerance else "FAIL"
passed &= verdict == "PASS"
print(f"{verdict} starting utilization {tile.getName()}: {utilization:.2f}% "
      f"({cell_area:.1f} um2 of cells and {macro_area:.1f} um2 of macros in {area(core, dbu):.1f} um2), "
      f"limit {args.utilization:g}% +/- {args.tolerance:g}")

# CHANNELS BETWEEN TILES
# Facing edges of two tiles with no tile between. A gap at least as wide as a
# tile holds a slot (the top's own, or the open quarter) and is no channel.
_, top = read_block(args.top)
dbu = top.getDbUnitsPerMicron()
tiles = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == tile.getName()),
               key=lambda inst: inst.getName())
if len(tiles) < 2:
    fail(f"{args.top} holds {len(tiles)} instances of {tile.getName()}, no channel to measure")
boxes = {inst.getName(): inst.getBBox() for inst in tiles}


def blocked(x0, y0, x1, y1, ends):
    for name, box in boxes.items():
        if name in ends:
            continue
        if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
            return True
    return False


channels = 0
for first in tiles:
    a = boxes[first.getName()]
    for second in tiles:
        b = boxes[second.getName()]
        ends = (first.getName(), second.getName())
        if b.xMin() >= a.xMax() and min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin()):
            direction = "horizontal"
            gap = b.xMin() - a.xMax()
            span = (a.xMax(), max(a.yMin(), b.yMin()), b.xMin(), min(a.yMax(), b.yMax()))
            size = a.xMax() - a.xMin()
        elif b.yMin() >= a.yMax() and min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin()):
            direction = "vertical"
            gap = b.yMin() - a.yMax()
            span = (max(a.xMin(), b.xMin()), a.yMax(), min(a.xMax(), b.xMax()), b.yMin())
            size = a.yMax() - a.yMin()
        else:
            continue
        if blocked(*span, ends):
            continue
        width = gap / dbu
        pair = f"{label(first)} to {label(second)}"
        if gap >= size:
            print(f"note: {pair} ({direction}) is {width:.3f} um apart, a slot and no channel")
            continue
        channels += 1
        verdict = "PASS" if width <= args.channel + 1e-9 else "FAIL"
        passed &= verdict == "PASS"
        print(f"{verdict} {direction} channel {pair}: {width:.3f} um, limit {args.channel:g} um")
if channels == 0:
    fail(f"{args.top}: no channel between tiles found")

sys.exit(0 if passed else 1)
