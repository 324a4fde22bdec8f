import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff"))
from database import fail, read_block  # noqa: E402

SHIFT_SITES = 3
STRAY_UM = 20
REVISION_CELL = "spare_revision_3_high"


def first_cluster(block):
    names = sorted(inst.getName()[:-len("_tielo")] for inst in block.getInsts()
                   if inst.getName().startswith("spare_") and inst.getName().endswith("_tielo"))
    if not names:
        fail(f"{block.getName()} has no spare cluster to break")
    return names[0]


def spare_gate(block, suffix):
    name = f"{first_cluster(block)}_{suffix}"
    inst = block.findInst(name)
    if inst is None:
        fail(f"no spare gate {name}")
    return inst


# A net between two gates of the design's own logic. Scan, clock and spare
# pins stay off it, so that the fault shows on the one spare gate alone.
def live_net(block):
    for net in sorted(block.getNets(), key=lambda net: net.getName()):
        if net.getSigType() != "SIGNAL" or net.isSpecial() or net.isDoNotTouch() or net.getBTerms():
            continue
        iterms = list(net.getITerms())
        if any(iterm.getInst().getName().startswith("spare_") or iterm.getInst().getMaster().isBlock()
               or iterm.getInst().getMaster().isSequential() for iterm in iterms):
            continue
        sources = [iterm for iterm in iterms if iterm.isOutputSignal()]
        sinks = [iterm for iterm in iterms if iterm.isInputSignal()]
        if len(sources) == 1 and sinks:
            return net
    fail(f"no live net in {block.getName()}")


# OpenDB refuses to connect or disconnect a pin of a dont_touch instance or
# net, so the marks are lifted for the edit and set again after it.
def edit(inst, change):
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None]
    marked = [net for net in nets if net.isDoNotTouch()]
    inst.setDoNotTouch(False)
    for net in marked:
        net.setDoNotTouch(False)
    change()
    inst.setDoNotTouch(True)
    for net in marked:
        net.setDoNotTouch(True)


def move(block):
    inst = spare_gate(block, "05")
    site = block.getRows()[0].getSite().getWidth()
    x, y = inst.getLocation()
    status = inst.getPlacementStatus()

    def shift():
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + SHIFT_SITES * site, y)
        inst.setPlacementStatus(status)

    edit(inst, shift)
    return inst.getName(), f"moved by {SHIFT_SITES} sites"


def use(block):
    inst = spare_gate(block, "00")
    net = live_net(block)
    edit(inst, lambda: inst.findITerm("Y").connect(net))
    return inst.getName(), f"Y on {net.getName()}"


def retie(block):
    inst = spare_gate(block, "03")
    net = live_net(block)

    def reconnect():
        pin = inst.findITerm("A")
        pin.disconnect()
        pin.connect(net)

    edit(inst, reconnect)
    return inst.getName(), f"A on {net.getName()}"


def remove(block):
    inst = block.findInst(REVISION_CELL)
    if inst is None:
        fail(f"no {REVISION_CELL} in {block.getName()}")
    inst.setDoNotTouch(False)
    odb.dbInst.destroy(inst)
    return REVISION_CELL, "removed"


def stray(block):
    inst = block.findInst(REVISION_CELL)
    if inst is None:
        fail(f"no {REVISION_CELL} in {block.getName()}")
    x, y = inst.getLocation()
    status = inst.getPlacementStatus()

    def shift():
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + STRAY_UM * block.getDbUnitsPerMicron(), y)
        inst.setPlacementStatus(status)

    edit(inst, shift)
    return REVISION_CELL, f"moved by {STRAY_UM} um"


FAULTS = {"moved": move, "used": use, "retied": retie, "removed": remove, "strayed": stray}

parser = argparse.ArgumentParser()
parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
parser.add_argument("--input", required=True, help="final database")
parser.add_argument("--output", required=True, help="broken copy")
args = parser.parse_args()

db, block = read_block(args.input)
cell, detail = FAULTS[args.fault](block)
os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
odb.write_db(db, args.output)
print(f"BROKEN {block.getName()} {args.fault} {cell}: {detail}")
